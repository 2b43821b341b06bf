# Pin order of hacc_slice, west to east, buses from their lowest bit

# north edge, signal pins
set north_pins {
  spill_valid spill_ready spill_id[31:0] spill_incr[23:0]
  req_valid req_ready req_line[6:0] req_id[31:0] req_incr[23:0]
  rst_n clk
  cfg_probe_limit[7:0] cfg_drain_start idle mbist_start mbist_done mbist_fail
  drain_valid drain_ready drain_last drain_data[127:0]
}

# south edge, test pins, each chain's ends side by side
set south_pins {
  scan_in[0] scan_out[0] scan_in[1] scan_out[1]
  scan_in[2] scan_out[2] scan_in[3] scan_out[3]
  test_mode scan_en
  scan_in[4] scan_out[4] scan_in[5] scan_out[5]
  scan_in[6] scan_out[6] scan_in[7] scan_out[7]
}
