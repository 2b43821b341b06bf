// Shift patterns for a set of scan chains and their check at the outputs
package scan_chain_pkg;

  localparam int MAX_CHAINS = 64;

  class chain_set;
    string name;
    int    count;
    int    length[];
    bit    inverted[];
    int    pattern;
    bit    [31:0] lfsr[];
    bit    sent[][$];
    logic  seen[][$];

    // Table lines are "chain flops inverted", chains numbered from 0.
    function new(string name, string table_file);
      int   fd;
      string line;
      int   chain;
      int   flops;
      int   invert;
      int   rows[int];
      bit   invert_of[int];

      this.name = name;
      fd = $fopen(table_file, "r");
      if (fd == 0)
        $fatal(1, "%s: cannot read the chain table %s", name, table_file);
      while ($fgets(line, fd) > 0) begin
        if ($sscanf(line, "%d %d %d", chain, flops, invert) != 3)
          continue;
        if (chain < 0 || chain >= MAX_CHAINS || flops < 1 || rows.exists(chain))
          $fatal(1, "%s: bad chain table line: %s", name, line);
        rows[chain] = flops;
        invert_of[chain] = invert[0];
      end
      $fclose(fd);

      count = rows.num();
      if (count == 0)
        $fatal(1, "%s: no chains in %s", name, table_file);
      length = new[count];
      inverted = new[count];
      lfsr = new[count];
      sent = new[count];
      seen = new[count];
      for (int c = 0; c < count; c++) begin
        if (!rows.exists(c))
          $fatal(1, "%s: chain %0d missing from %s", name, c, table_file);
        length[c] = rows[c];
        inverted[c] = invert_of[c];
      end
    endfunction

    function int longest();
      longest = 0;
      foreach (length[c])
        if (length[c] > longest)
          longest = length[c];
    endfunction

    // A 32-bit Galois LFSR a chain, seeded from the pattern and the chain
    function void start_pattern(int number);
      pattern = number;
      for (int c = 0; c < count; c++) begin
        lfsr[c] = 32'h1acc_0001 ^ (32'(c + 1) * 32'h9e37_79b9) ^ (32'(number) << 20);
        if (lfsr[c] == 0)
          lfsr[c] = 32'h1;
        sent[c].delete();
        seen[c].delete();
      end
    endfunction

    // bits for scan_in ahead of one shift, chain c in bit c
    function logic [MAX_CHAINS-1:0] next_bits();
      next_bits = '0;
      for (int c = 0; c < count; c++) begin
        next_bits[c] = lfsr[c][0];
        sent[c].push_back(lfsr[c][0]);
        lfsr[c] = (lfsr[c] >> 1) ^ (lfsr[c][0] ? 32'h8020_0003 : 32'h0);
      end
    endfunction

    // scan_out after the same shift
    function void take(logic [MAX_CHAINS-1:0] outputs);
      for (int c = 0; c < count; c++)
        seen[c].push_back(outputs[c]);
    endfunction

    // Chain c passes when the bit read after shift k is the bit sent at
    // shift k - length + 1, inverted once a flop, for every k from the first
    // that can hold pattern data. Returns the number of failing chains.
    function int check_pattern();
      int failed = 0;
      for (int c = 0; c < count; c++) begin
        int checked = 0;
        int wrong = 0;
        int unknown = 0;

        if (sent[c].size() < length[c] + 16)
          $fatal(1, "%s pattern %0d: %0d shifts are too few for chain %0d of %0d flops",
                 name, pattern, sent[c].size(), c, length[c]);

        for (int k = length[c] - 1; k < seen[c].size(); k++) begin
          logic expected = sent[c][k - length[c] + 1] ^ inverted[c];
          checked++;
          if ($isunknown(seen[c][k]))
            unknown++;
          else if (seen[c][k] !== expected)
            wrong++;
        end

        if (wrong == 0 && unknown == 0) begin
          $display("%s pattern %0d chain %0d: pass, %0d flops, %0d bits back after %0d shifts%s",
                   name, pattern, c, length[c], checked, length[c],
                   inverted[c] ? ", inverted" : "");
        end else begin
          failed++;
          $display("%s pattern %0d chain %0d: FAIL, %0d flops expected, %0d of %0d bits wrong, %0d unknown; %s",
                   name, pattern, c, length[c], wrong, checked, unknown, measured(c));
        end
      end
      $display("%s pattern %0d: %0d chains, %0d pass, %0d fail",
               name, pattern, count, count - failed, failed);
      return failed;
    endfunction

    // bits read before the pattern reaches the output, which after a
    // capture are the captured values
    function int unloaded();
      unloaded = 0;
      foreach (length[c])
        unloaded += length[c] - 1;
    endfunction

    function int unloaded_unknown();
      unloaded_unknown = 0;
      foreach (length[c])
        for (int k = 0; k < length[c] - 1 && k < seen[c].size(); k++)
          if ($isunknown(seen[c][k]))
            unloaded_unknown++;
    endfunction

    // the delay and polarity at which the outputs do follow the pattern
    function string measured(int c);
      for (int delay = 1; delay + 16 <= seen[c].size(); delay++) begin
        for (int flip = 0; flip < 2; flip++) begin
          bit follows = 1'b1;
          int known = 0;
          for (int k = delay - 1; k < seen[c].size() && follows; k++) begin
            if ($isunknown(seen[c][k]))
              continue;
            known++;
            follows = seen[c][k] === (sent[c][k - delay + 1] ^ flip[0]);
          end
          if (follows && known >= 16)
            return $sformatf("the pattern comes back after %0d shifts%s", delay,
                             flip ? ", inverted" : "");
        end
      end
      return "the pattern does not come back";
    endfunction
  endclass

endpackage
