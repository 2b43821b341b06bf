// Input register and command barrier. A beat is held here and leaves in
// parts: the postings up to the next command go to the hash units together
// once their slice queues have room, and a command goes to the configuration
// alone once everything ahead of it has been written and the slices are idle.
// Room is counted in credits, one for each free place in a slice queue or its
// output register, and the slice of every posting is hashed as the beat is
// taken, so that post_ready depends on registers only.
module hacc_ingress
  import hacc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // postings and commands
  input  logic                             post_valid,
  output logic                             post_ready,
  input  logic [SLOTS*64-1:0]              post_data,

  // toward the hash units
  input  logic [SLOTS-1:0][1:0]            early_slice,
  output logic                             rehash,
  output logic [SLOTS-1:0][ID_BITS-1:0]    slot_id,
  output logic [SLOTS-1:0][INCR_BITS-1:0]  slot_incr,
  output logic [SLOTS-1:0][1:0]            slot_slice,
  output logic [SLOTS-1:0]                 hash_load,

  // queue credits
  input  logic [SLICES-1:0]                request_taken,

  // toward the configuration
  output logic                             command_valid,
  output logic [3:0]                       command_opcode,
  output logic [7:0]                       command_address,
  output logic [7:0]                       command_sequence,
  output logic [31:0]                      command_data,
  input  logic                             command_ready,
  input  logic                             end_query_busy,

  // state of the block
  input  logic                             downstream_empty,
  input  logic [SLICES-1:0]                slice_idle,
  input  logic                             mbist_busy,
  output logic                             ingress_empty,
  output logic                             quiet
);

  localparam int CREDITS = QUEUE_DEPTH + 1;
  localparam int SLOT_BITS = 56;

  logic [SLOTS-1:0]                pending_q;
  logic [SLOTS-1:0]                command_q;
  logic [SLOTS-1:0][SLOT_BITS-1:0] slot_q;
  logic [SLOTS-1:0][SLICES-1:0]    target_q;
  logic [SLICES-1:0][SLOTS:1]      held_least_q;
  logic [SLICES-1:0][SLOTS:1]      credits_least_q;
  logic                            command_left_q;
  logic [SLICES-1:0][3:0]          credits_q;
  logic [SLICES-1:0]               cleared_q;
  logic                            quiet_q;

  // slot decode
  logic [SLOTS-1:0] arriving_command;
  logic [SLOTS-1:0] arriving_posting;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      arriving_command[s] = post_data[64*s +: 8] == TAG_COMMAND;
      arriving_posting[s] = post_data[64*s +: 8] != TAG_EMPTY && !arriving_command[s]
                            && post_data[64*s+8 +: INCR_BITS] != '0;
    end
  end

  // front of the held beat
  logic [SLOTS-1:0] group;
  logic [SLOTS-1:0] front_command;
  logic [SLOTS-1:0] command_ahead;
  logic [SLOTS-1:0] pending_ahead;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      command_ahead[s] = |(pending_q & command_q & SLOTS'((1 << s) - 1));
      pending_ahead[s] = |(pending_q & SLOTS'((1 << s) - 1));
      group[s] = pending_q[s] && !command_q[s] && !command_ahead[s];
      front_command[s] = pending_q[s] && command_q[s] && !pending_ahead[s];
    end
  end

  // Queue room is judged for every posting held, also those behind a
  // command, so that post_ready waits for registers alone: for each slice,
  // at least n postings held and at least n credits, for n up to a beat. A
  // group ahead of a command is held back for a cycle or two at most.
  logic                   room;
  logic [SLICES-1:0][2:0] need;

  always_comb begin
    room = 1'b1;
    for (int k = 0; k < SLICES; k++) begin
      for (int n = 1; n <= SLOTS; n++)
        room = room && (!held_least_q[k][n] || credits_least_q[k][n]);
      need[k] = '0;
      for (int s = 0; s < SLOTS; s++)
        need[k] = need[k] + 3'(group[s] && target_q[s][k]);
    end
  end

  // what leaves this cycle
  logic             no_command;
  logic             posting_leave;
  logic             command_leave;
  logic [SLOTS-1:0] leave;

  assign no_command = (pending_q & command_q) == '0;
  assign posting_leave = |group && room && !end_query_busy && !rehash;
  assign command_leave = |front_command && quiet_q && command_ready && !mbist_busy;
  assign leave = (group & {SLOTS{posting_leave}}) | (front_command & {SLOTS{command_leave}});

  // input register
  logic accept;
  logic slot_clk;

  // The same as no slot staying behind, written so that the group logic
  // stays off the path to the port. The reset only gates the port, because
  // every register it would stop is reset anyway.
  logic ready;

  assign ready = &cleared_q && !mbist_busy
                 && (pending_q == '0 || (no_command && room && !end_query_busy && !rehash)
                     || (pending_q == front_command && command_leave));
  assign post_ready = rst_n && ready;
  assign accept = post_valid && ready;

  // After a command every slot held, behind it or in a beat taken as it
  // left, is hashed again with the new masks and waits for that cycle. The
  // hash of a beat taken in that cycle is of the held slots, which does no
  // harm, since a command has just left and the beat is hashed again.
  logic [SLOTS-1:0]             pending_next;
  logic [SLOTS-1:0]             command_next;
  logic [SLOTS-1:0][SLICES-1:0] arriving_target;
  logic [SLOTS-1:0][SLICES-1:0] holding_target;
  logic [SLOTS-1:0][SLICES-1:0] target_next;
  logic [SLICES-1:0][2:0]       arriving_held;
  logic [SLICES-1:0][2:0]       holding_held;
  logic [SLICES-1:0][2:0]       held_next;

  assign rehash = command_left_q && pending_q != '0;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < SLICES; k++) begin
        arriving_target[s][k] = arriving_posting[s] && early_slice[s] == 2'(k);
        if (rehash)
          holding_target[s][k] = pending_q[s] && !command_q[s] && !leave[s] && early_slice[s] == 2'(k);
        else
          holding_target[s][k] = target_q[s][k] && !leave[s];
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      arriving_held[k] = '0;
      holding_held[k] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        arriving_held[k] = arriving_held[k] + 3'(arriving_target[s][k]);
        holding_held[k] = holding_held[k] + 3'(holding_target[s][k]);
      end
    end
  end

  // the arriving beat is chosen last, since accept comes late
  always_comb begin
    if (accept) begin
      pending_next = arriving_posting | arriving_command;
      command_next = arriving_command;
      target_next = arriving_target;
      held_next = arriving_held;
    end else begin
      pending_next = pending_q & ~leave;
      command_next = command_q;
      target_next = holding_target;
      held_next = holding_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      command_q <= '0;
      target_q <= '0;
    end else begin
      pending_q <= pending_next;
      command_q <= command_next;
      target_q <= target_next;
    end
  end

  hacc_clock_gate u_slot_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int s = 0; s < SLOTS; s++)
      slot_q[s] <= post_data[64*s+8 +: SLOT_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_left_q <= 1'b0;
    else
      command_left_q <= command_leave;
  end

  // credits
  logic [SLICES-1:0][3:0] credits_next;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      credits_next[k] = credits_q[k] + 4'(request_taken[k]);
      if (posting_leave)
        credits_next[k] = credits_next[k] - {1'b0, need[k]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      for (int n = 1; n <= SLOTS; n++) begin
        if (!rst_n) begin
          held_least_q[k][n] <= 1'b0;
          credits_least_q[k][n] <= 1'b1;
        end else begin
          held_least_q[k][n] <= held_next[k] >= 3'(n);
          credits_least_q[k][n] <= credits_next[k] >= 4'(n);
        end
      end
      if (!rst_n)
        credits_q[k] <= 4'(CREDITS);
      else
        credits_q[k] <= credits_next[k];
    end
  end

  // Postings wait from reset, and from the start of an MBIST run, until
  // every slice has cleared its table, which it shows by raising idle.
  always_ff @(posedge clk) begin
    if (!rst_n || mbist_busy)
      cleared_q <= '0;
    else
      cleared_q <= cleared_q | slice_idle;
  end

  // Registered to keep the slices' idle off the paths to post_ready. A
  // posting that leaves in the cycle is not downstream yet, so it clears
  // quiet itself.
  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet_q <= 1'b0;
    else
      quiet_q <= downstream_empty && &slice_idle && !posting_leave;
  end

  // slots toward the hash units
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_id[s] = slot_q[s][SLOT_BITS-1 -: ID_BITS];
      slot_incr[s] = slot_q[s][INCR_BITS-1:0];
      slot_slice[s] = {target_q[s][3] || target_q[s][2], target_q[s][3] || target_q[s][1]};
    end
  end

  assign hash_load = group & {SLOTS{posting_leave}};

  // command fields
  logic [SLOT_BITS-1:0] command_word;

  always_comb begin
    command_word = '0;
    for (int s = 0; s < SLOTS; s++)
      command_word = command_word | (slot_q[s] & {SLOT_BITS{front_command[s]}});
  end

  assign command_valid = command_leave;
  assign command_data = command_word[55:24];
  assign command_opcode = command_word[23:20];
  assign command_address = command_word[15:8];
  assign command_sequence = command_word[7:0];

  assign ingress_empty = pending_q == '0;
  assign quiet = quiet_q;

endmodule
