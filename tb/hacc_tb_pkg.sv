// Random numbers and slot encodings for the testbench
package hacc_tb_pkg;

  import hacc_pkg::*;

  // xorshift64*, so that a seed gives the same stimulus in every simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int w = 0; w < 8; w++)
        value[32*w +: 32] = next();
      return value;
    endfunction
  endclass

  function automatic logic [63:0] posting_slot(logic [31:0] id, logic [23:0] increment, logic [7:0] tag = 8'h5A);
    return {id, increment, tag};
  endfunction

  function automatic logic [63:0] command_slot(logic [3:0] opcode, logic [7:0] address, logic [31:0] data,
                                               logic [7:0] number);
    return {data, opcode, 4'h0, address, number, TAG_COMMAND};
  endfunction

  function automatic logic [255:0] beat_of(logic [63:0] slot0, logic [63:0] slot1 = '0, logic [63:0] slot2 = '0,
                                           logic [63:0] slot3 = '0);
    return {slot3, slot2, slot1, slot0};
  endfunction

endpackage
