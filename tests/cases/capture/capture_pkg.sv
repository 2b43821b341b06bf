// Scan load, unload and comparison of one capture cycle against the RTL
package capture_pkg;

  localparam int MAX_CHAINS = 64;
  localparam int REPORTED = 8;

  // repeatable random word from a pattern number and an index
  function automatic logic [31:0] mix(int unsigned pattern, int unsigned index);
    logic [31:0] word;
    word = (pattern * 32'h9e37_79b9) ^ (index * 32'h85eb_ca6b) ^ 32'h1acc_0001;
    word ^= word >> 16;
    word *= 32'h7feb_352d;
    word ^= word >> 15;
    word *= 32'h846c_a68b;
    word ^= word >> 16;
    return word;
  endfunction

  class capture_set;
    string name;
    int    chains;
    int    flops;
    int    longest;
    int    length[];
    int    flop_at[][];
    string flop_name[];
    int    flop_chain[];

    // the state shifted in, the RTL's state one cycle later, and the
    // netlist's as shifted out
    logic  loaded[];
    logic  predicted[];
    logic  unloaded[];
    int    changed[];

    function new(string name, int chain_of[], int position_of[], string names[]);
      int count[int];

      this.name = name;
      flops = chain_of.size();
      foreach (chain_of[f]) begin
        if (chain_of[f] < 0 || chain_of[f] >= MAX_CHAINS)
          $fatal(1, "%s: flop %s on chain %0d", name, names[f], chain_of[f]);
        count[chain_of[f]] = count.exists(chain_of[f]) ? count[chain_of[f]] + 1 : 1;
      end
      chains = count.num();
      length = new[chains];
      flop_at = new[chains];
      longest = 0;
      for (int c = 0; c < chains; c++) begin
        if (!count.exists(c))
          $fatal(1, "%s: chain %0d has no flops", name, c);
        length[c] = count[c];
        flop_at[c] = new[length[c]];
        for (int p = 0; p < length[c]; p++)
          flop_at[c][p] = -1;
        if (length[c] > longest)
          longest = length[c];
      end
      foreach (chain_of[f]) begin
        if (position_of[f] >= length[chain_of[f]] || flop_at[chain_of[f]][position_of[f]] >= 0)
          $fatal(1, "%s: position %0d of chain %0d is given twice or lies past its end",
                 name, position_of[f], chain_of[f]);
        flop_at[chain_of[f]][position_of[f]] = f;
      end

      flop_name = names;
      flop_chain = chain_of;
      loaded = new[flops];
      predicted = new[flops];
      unloaded = new[flops];
      changed = new[chains];
    endfunction

    function void random_state(int pattern);
      foreach (loaded[f])
        loaded[f] = mix(pattern, f)[7];
    endfunction

    function void zero_state();
      foreach (loaded[f])
        loaded[f] = 1'b0;
    endfunction

    // scan_in ahead of shift `step` of a load of `longest` shifts
    // Every SDFH passes on QN, so position p holds its scan_in bit inverted p
    // times. Shorter chains drop their first bits off the end.
    function logic [MAX_CHAINS-1:0] load_bits(int step);
      load_bits = '0;
      for (int c = 0; c < chains; c++) begin
        int position = longest - 1 - step;
        if (position < length[c])
          load_bits[c] = loaded[flop_at[c][position]] ^ position[0];
      end
    endfunction

    // scan_out right after the capture (step -1) and after each unload shift
    // The bit of position p leaves after length - 1 - p shifts, inverted by
    // every flop it passes and by the last QN.
    function void unload(int step, logic [MAX_CHAINS-1:0] outputs);
      for (int c = 0; c < chains; c++) begin
        int position = length[c] - 2 - step;
        if (position >= 0)
          unloaded[flop_at[c][position]] = outputs[c] ^ ((length[c] - position) % 2 == 1);
      end
    endfunction

    function void start_unload();
      foreach (unloaded[f])
        unloaded[f] = 1'bx;
    endfunction

    // flops whose state the capture changed, a count for each chain
    function void count_changes();
      foreach (changed[c])
        changed[c] = 0;
      foreach (loaded[f])
        if (predicted[f] !== loaded[f])
          changed[flop_chain[f]]++;
    endfunction

    function int changes(int first_chain, int last_chain);
      changes = 0;
      for (int c = first_chain; c <= last_chain && c < chains; c++)
        changes += changed[c];
    endfunction

    // Returns the number of failing chains.
    function int compare(int pattern);
      int failed = 0;
      int reported = 0;
      int total_wrong = 0;
      int total_unknown = 0;
      int total_changed = 0;

      for (int c = 0; c < chains; c++) begin
        int wrong = 0;
        int unknown = 0;
        int unpredicted = 0;

        for (int p = 0; p < length[c]; p++) begin
          int f = flop_at[c][p];
          if ($isunknown(predicted[f])) begin
            unpredicted++;
          end else if ($isunknown(unloaded[f])) begin
            unknown++;
          end else if (unloaded[f] !== predicted[f]) begin
            wrong++;
          end else begin
            continue;
          end
          if (reported < REPORTED)
            $display("%s pattern %0d: %s, loaded %b, RTL %b, netlist %b",
                     name, pattern, flop_name[f], loaded[f], predicted[f], unloaded[f]);
          reported++;
        end

        total_wrong += wrong;
        total_unknown += unknown + unpredicted;
        total_changed += changed[c];
        if (wrong + unknown + unpredicted > 0) begin
          failed++;
          $display("%s pattern %0d chain %0d: FAIL, %0d of %0d flops wrong, %0d unknown in the netlist, %0d in the RTL",
                   name, pattern, c, wrong, length[c], unknown, unpredicted);
        end
      end

      $display("%s capture pattern %0d: %0d flops in %0d chains, %0d changed by the capture, %0d wrong, %0d unknown, %0d chains fail",
               name, pattern, flops, chains, total_changed, total_wrong, total_unknown, failed);
      return failed;
    endfunction
  endclass

endpackage
