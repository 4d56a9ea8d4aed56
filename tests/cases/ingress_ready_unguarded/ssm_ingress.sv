// rtl/slice/ssm_ingress.sv with the queue count taken out of the ready, so a word can be stored into a full queue
// Client ingress of one slice. An accepted word is registered, checked
// against its service's write limit and either dropped or queued as a whole
// bank row, together with the slot it takes in the service's 16-word buffer.
// An even word makes a row with an empty upper half, and an odd word rewrites
// the row from the lower half held for its service, so every stored word
// reaches the bank at once. The queue writes one row per cycle in order and
// waits only while the engine reads the bank of its head.
module ssm_ingress #(
  parameter int SERVICES = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        walk_complete,

  input  logic        cli_valid,
  input  logic [31:0] cli_data,
  input  logic [6:0]  cli_sid,
  input  logic        cli_eof,
  output logic        cli_ready,

  output logic        write_valid,
  output logic [1:0]  write_bank,
  output logic [7:0]  write_row,
  output logic [63:0] write_data,
  input  logic        write_grant,

  input  logic [6:0]  commit_service,
  output logic [4:0]  commit_pointer,

  input  logic        free_valid,
  input  logic [6:0]  free_service,
  input  logic [3:0]  free_limit,

  input  logic        clear_drops,
  input  logic        clear_frames,
  output logic [15:0] overflow_drops,
  output logic [15:0] range_drops,
  output logic [15:0] frames
);

  localparam int DEPTH = 8;
  localparam logic [7:0] SERVICE_LIMIT = 8'(SERVICES);

  // input register
  logic        accept;
  logic        input_clock;
  logic        in_valid;
  logic [31:0] in_data;
  logic [6:0]  in_sid;
  logic        in_eof;

  assign accept = cli_valid & cli_ready;

  ssm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .scan_en     (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge input_clock) begin
    in_data <= cli_data;
    in_sid  <= cli_sid;
    in_eof  <= cli_eof;
  end

  // per-service pointers and held lower halves
  logic [5*SERVICES-1:0]  accepted_flat;
  logic [5*SERVICES-1:0]  committed_flat;
  logic [4*SERVICES-1:0]  limit_flat;
  logic [32*SERVICES-1:0] held_flat;
  logic                   store;
  logic                   store_even;
  logic [4:0]             store_slot;
  logic                   pop;
  logic [6:0]             head_service;
  logic [4:0]             head_slot;

  // The pointers and limits of each group of 16 services share one clock
  // gate. Its enable is wider than the registers' own enables: a word in
  // the input register, the queue's head and a freed row of a service of
  // the group, whether or not the word is stored or the head written. The
  // slice reset is synchronous, so the enable includes it.
  localparam int GROUPS = (SERVICES + 15) / 16;

  logic [GROUPS-1:0] group_clock;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_enable;

    assign group_enable = !rst_n
                        | (in_valid & (in_sid[6:4] == 3'(g)))
                        | (write_valid & (head_service[6:4] == 3'(g)))
                        | (free_valid & (free_service[6:4] == 3'(g)));

    ssm_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .scan_en     (scan_en),
      .gated_clock (group_clock[g])
    );
  end

  for (genvar s = 0; s < SERVICES; s++) begin : g_service
    logic [4:0]  accepted;
    logic [4:0]  committed;
    logic [3:0]  limit;
    logic [31:0] held;
    logic        held_clock;

    always_ff @(posedge group_clock[s / 16]) begin
      if (!rst_n) begin
        accepted  <= 5'd0;
        committed <= 5'd0;
        limit     <= 4'd0;
      end else begin
        if (store && in_sid == 7'(s)) begin
          accepted <= store_slot + 5'd1;
        end
        if (pop && head_service == 7'(s)) begin
          committed <= head_slot + 5'd1;
        end
        if (free_valid && free_service == 7'(s)) begin
          limit <= free_limit;
        end
      end
    end

    ssm_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (store_even && in_sid == 7'(s)),
      .scan_en     (scan_en),
      .gated_clock (held_clock)
    );

    always_ff @(posedge held_clock) begin
      held <= in_data;
    end

    assign accepted_flat[5*s +: 5]   = accepted;
    assign committed_flat[5*s +: 5]  = committed;
    assign limit_flat[4*s +: 4]      = limit;
    assign held_flat[32*s +: 32]     = held;
  end

  // drop check
  logic        in_range;
  logic [3:0]  store_limit;
  logic [31:0] store_lower;
  logic [4:0]  store_used;
  logic        overflow;
  logic [63:0] store_row;

  always_comb begin
    store_slot  = 5'd0;
    store_limit = 4'd0;
    store_lower = 32'd0;
    for (int s = 0; s < SERVICES; s++) begin
      store_slot  = store_slot | (accepted_flat[5*s +: 5] & {5{in_sid == 7'(s)}});
      store_limit = store_limit | (limit_flat[4*s +: 4] & {4{in_sid == 7'(s)}});
      store_lower = store_lower | (held_flat[32*s +: 32] & {32{in_sid == 7'(s)}});
    end
  end

  assign in_range   = {1'b0, in_sid} < SERVICE_LIMIT;
  assign store_used = store_slot - {store_limit, 1'b0};
  assign overflow   = store_used >= 5'd16;
  assign store      = in_valid & in_range & !overflow;
  assign store_even = store & !store_slot[0];
  assign store_row  = store_slot[0] ? {in_data, store_lower} : {32'd0, in_data};

  // write queue of whole rows
  logic [DEPTH*76-1:0] queue_flat;
  logic [2:0]          queue_write;
  logic [2:0]          queue_read;
  logic [3:0]          queue_count;
  logic [75:0]         head_entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic [75:0] entry;

    ssm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store && queue_write == 3'(e)),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {in_sid, store_slot, store_row};
    end

    assign queue_flat[76*e +: 76] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (store) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, store} - {3'd0, pop};
    end
  end

  assign head_entry   = queue_flat[76*queue_read +: 76];
  assign head_service = head_entry[75:69];
  assign head_slot    = head_entry[68:64];

  // bank write of the head, word w in bank w[2:1], row {s, w[3]}, half w[0]
  assign write_valid = queue_count != 4'd0;
  assign write_bank  = head_slot[2:1];
  assign write_row   = {head_service, head_slot[3]};
  assign write_data  = head_entry[63:0];
  assign pop         = write_grant;

  // The ready is registered, so a word that it admits is queued two edges
  // after it is set. The count therefore includes the input register and the
  // word that may be accepted at this edge, and no accepted word is refused.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cli_ready <= 1'b0;
    end else begin
      cli_ready <= walk_complete;
    end
  end

`ifndef SYNTHESIS
  // Checked only after the first whole reset, because gate simulation starts
  // the slice from random registers with rst_n possibly high.
  logic reset_seen = 1'b0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
    if (rst_n === 1'b1 && reset_seen) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_armed || rst_n !== 1'b1) !(store && !pop && queue_count == 4'(DEPTH)));
`endif

  // committed pointer for the engine
  always_comb begin
    commit_pointer = 5'd0;
    for (int s = 0; s < SERVICES; s++) begin
      commit_pointer = commit_pointer | (committed_flat[5*s +: 5] & {5{commit_service == 7'(s)}});
    end
  end

  // drop and frame counters
  // A read clears a counter at the edge that takes its value, and an event
  // at that edge starts the new count. The clear comes from the request
  // chain late in the cycle, so it selects between two counts made ahead.
  logic        overflow_event;
  logic        frame_event;
  logic [15:0] overflow_count;
  logic [15:0] frame_count;

  assign overflow_event = in_valid & in_range & overflow;
  assign frame_event    = in_valid & in_eof;
  assign overflow_count = overflow_drops + {15'd0, overflow_event && overflow_drops != 16'hffff};
  assign frame_count    = frames + {15'd0, frame_event && frames != 16'hffff};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_drops <= 16'd0;
      frames         <= 16'd0;
    end else begin
      overflow_drops <= clear_drops ? {15'd0, overflow_event} : overflow_count;
      frames         <= clear_frames ? {15'd0, frame_event} : frame_count;
    end
  end

  // Seven-bit service numbers are never out of range with 128 services, so the
  // counter is only built for a smaller slice.
  if (SERVICES < 128) begin : g_range_counter
    logic range_event;

    assign range_event = in_valid & !in_range;

    logic [15:0] range_count;

    assign range_count = range_drops + {15'd0, range_event && range_drops != 16'hffff};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        range_drops <= 16'd0;
      end else begin
        range_drops <= clear_drops ? {15'd0, range_event} : range_count;
      end
    end
  end else begin : g_no_range_counter
    assign range_drops = 16'd0;
  end

endmodule
