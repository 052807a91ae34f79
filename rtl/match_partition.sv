// One match partition: walkers, state banks and the chain ports of its column.
module match_partition #(
  parameter  int WALKERS = match_pkg::WALKERS,
  localparam int CONTEXT_BITS = $clog2(WALKERS * match_pkg::LANES)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [match_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [match_pkg::SCAN_CHAINS-1:0] scan_out,
  input  logic [1:0]                        column_index,

  // Beat chain, eastward
  input  logic                              beat_in_valid,
  input  logic                              beat_in_first,
  input  logic                              beat_in_last,
  input  logic [1:0]                        beat_in_column,
  input  logic [CONTEXT_BITS-1:0]           beat_in_context,
  input  logic [255:0]                      beat_in_data,
  input  logic [5:0]                        beat_in_bytes,
  input  logic [15:0]                       beat_in_flow,
  input  logic [63:0]                       beat_in_header,
  output logic                              beat_out_valid,
  output logic                              beat_out_first,
  output logic                              beat_out_last,
  output logic [1:0]                        beat_out_column,
  output logic [CONTEXT_BITS-1:0]           beat_out_context,
  output logic [255:0]                      beat_out_data,
  output logic [5:0]                        beat_out_bytes,
  output logic [15:0]                       beat_out_flow,
  output logic [63:0]                       beat_out_header,

  // Credit chain, westward
  input  logic                              credit_in_valid,
  input  logic [1:0]                        credit_in_column,
  input  logic [CONTEXT_BITS-1:0]           credit_in_context,
  output logic                              credit_out_valid,
  output logic [1:0]                        credit_out_column,
  output logic [CONTEXT_BITS-1:0]           credit_out_context,

  // Item chain, eastward
  input  logic                              item_in_valid,
  input  logic                              item_in_kind,
  input  logic [95:0]                       item_in_data,
  output logic                              item_in_ready,
  output logic                              item_out_valid,
  output logic                              item_out_kind,
  output logic [95:0]                       item_out_data,
  input  logic                              item_out_ready,

  // Table bus
  input  logic                              table_request_valid,
  input  logic                              table_request_write,
  input  logic [11:0]                       table_request_address,
  input  logic [63:0]                       table_request_data,
  output logic                              table_response_valid,
  output logic [63:0]                       table_response_data
);

  localparam int LANES = match_pkg::LANES;
  localparam int CONTEXTS = WALKERS * LANES;
  localparam int BANKS = match_pkg::BANKS;
  localparam int MACROS = match_pkg::MACROS;
  localparam int FILTER_ENTRIES = match_pkg::FILTER_ENTRIES;

  // SCAN
  // The chains are stitched after placement, so scan_out is tied off and scan_en and scan_in
  // have no load in this view.
  logic scan_unused;

  assign scan_unused = ^{scan_en, scan_in};
  assign scan_out = '0;

  // RESET PIPELINE
  logic reset_pin_n;
  logic reset_hold_n;
  logic reset;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    reset_hold_n <= reset_pin_n;
    reset <= !reset_hold_n;
  end

  // COLUMN REGISTER
  logic [1:0] column;

  always_ff @(posedge clk) begin
    column <= column_index;
  end

  // BEAT INPUT REGISTER
  // Every beat pin drives one plain flop, loaded every cycle. A clock gate enabled from
  // beat_in_valid left the gate under 20 ps of setup, because its clock arrives well ahead of the
  // registers. The reset is applied after the flop, and the beat fields count only while
  // beat_valid is high.
  logic                    beat_valid;
  logic                    beat_first;
  logic                    beat_last;
  logic [1:0]              beat_column;
  logic [CONTEXT_BITS-1:0] beat_context;
  logic [255:0]            beat_data;
  logic [5:0]              beat_bytes;
  logic [15:0]             beat_flow;
  logic [63:0]             beat_header;

  always_ff @(posedge clk) begin
    beat_valid <= beat_in_valid;
    beat_first <= beat_in_first;
    beat_last <= beat_in_last;
    beat_column <= beat_in_column;
    beat_context <= beat_in_context;
    beat_data <= beat_in_data;
    beat_bytes <= beat_in_bytes;
    beat_flow <= beat_in_flow;
    beat_header <= beat_in_header;
  end

  // BEAT ROUTING
  logic               beat_own;
  logic               beat_pass;
  logic [WALKERS-1:0] walker_beat_valid;

  assign beat_own = beat_valid && !reset && beat_column == column;
  assign beat_pass = beat_valid && !reset && beat_column != column;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      walker_beat_valid[w] = beat_own && beat_context[CONTEXT_BITS-1:2] == (CONTEXT_BITS-2)'(w);
    end
  end

  // BEAT OUTPUT REGISTER
  logic beat_out_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_out_valid <= 1'b0;
    end else begin
      beat_out_valid <= beat_pass;
    end
  end

  clock_gate u_beat_out_gate (
    .clock      (clk),
    .enable     (beat_pass),
    .test_enable(test_mode),
    .gated_clock(beat_out_clock)
  );

  always_ff @(posedge beat_out_clock) begin
    beat_out_first <= beat_first;
    beat_out_last <= beat_last;
    beat_out_column <= beat_column;
    beat_out_context <= beat_context;
    beat_out_data <= beat_data;
    beat_out_bytes <= beat_bytes;
    beat_out_flow <= beat_flow;
    beat_out_header <= beat_header;
  end

  // CREDIT INPUT REGISTER
  logic                    passing_valid;
  logic [1:0]              passing_column;
  logic [CONTEXT_BITS-1:0] passing_context;

  always_ff @(posedge clk) begin
    if (reset) begin
      passing_valid <= 1'b0;
    end else begin
      passing_valid <= credit_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    passing_column <= credit_in_column;
    passing_context <= credit_in_context;
  end

  // PENDING CREDITS
  // Each context holds at most two freed slots, one per beat slot. Own credits leave only in
  // cycles without a passing credit, in rotating order over the contexts.
  logic [WALKERS-1:0]          walker_credit_valid;
  logic [WALKERS-1:0][1:0]     walker_credit_lane;
  logic [CONTEXTS-1:0]         credit_freed;
  logic [CONTEXTS-1:0][1:0]    credit_pending;
  logic [CONTEXTS-1:0]         credit_waiting;
  logic [CONTEXTS-1:0]         credit_mask;
  logic [CONTEXTS-1:0]         masked_waiting;
  logic [CONTEXTS-1:0]         credit_winner;
  logic [CONTEXTS-1:0]         credit_sent;
  logic                        own_credit;
  logic [CONTEXT_BITS-1:0]     own_context;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      credit_freed[c] = walker_credit_valid[c / LANES] && walker_credit_lane[c / LANES] == 2'(c % LANES);
      credit_waiting[c] = credit_pending[c] != 2'd0;
    end
  end

  assign masked_waiting = credit_waiting & credit_mask;
  assign own_credit = |credit_waiting && !passing_valid;

  always_comb begin
    if (|masked_waiting) begin
      credit_winner = masked_waiting & (~masked_waiting + CONTEXTS'(1));
    end else begin
      credit_winner = credit_waiting & (~credit_waiting + CONTEXTS'(1));
    end
    credit_sent = credit_winner & {CONTEXTS{own_credit}};
  end

  always_comb begin
    own_context = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      own_context = own_context | ({CONTEXT_BITS{credit_winner[c]}} & CONTEXT_BITS'(c));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reset) begin
        credit_pending[c] <= 2'd0;
      end else if (credit_freed[c] && !credit_sent[c]) begin
        credit_pending[c] <= credit_pending[c] + 2'd1;
      end else if (!credit_freed[c] && credit_sent[c]) begin
        credit_pending[c] <= credit_pending[c] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_mask <= '1;
    end else if (own_credit) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        credit_mask[c] <= |(credit_winner & CONTEXTS'((1 << c) - 1));
      end
    end
  end

  // CREDIT OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_out_valid <= 1'b0;
    end else begin
      credit_out_valid <= passing_valid || own_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (passing_valid) begin
      credit_out_column <= passing_column;
      credit_out_context <= passing_context;
    end else begin
      credit_out_column <= column;
      credit_out_context <= own_context;
    end
  end

  // TABLE REQUEST REGISTER
  logic        request_valid;
  logic        request_write;
  logic [11:0] request_address;
  logic [63:0] request_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= table_request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= table_request_write;
    request_address <= table_request_address;
    request_data <= table_request_data;
  end

  // TABLE PORT
  logic                         table_access_valid;
  logic                         table_access_write;
  logic [10:0]                  table_access_state;
  logic [63:0]                  table_access_data;
  logic                         table_access_granted;
  logic                         table_read_valid;
  logic [63:0]                  table_read_data;
  logic [3:0]                   map_write;
  logic [FILTER_ENTRIES-1:0]    filter_write;
  logic [63:0]                  map_write_data;
  logic [255:0]                 first_byte_map;
  logic [FILTER_ENTRIES*64-1:0] filter_entries;
  logic [WALKERS-1:0]           count_bytes;
  logic [WALKERS-1:0][1:0]      count_records;
  logic [WALKERS-1:0]           count_states;
  logic [WALKERS-1:0]           count_lost;
  logic [WALKERS-1:0]           count_failures;
  logic [WALKERS-1:0]           count_skips;

  table_port #(
    .WALKERS(WALKERS)
  ) u_table_port (
    .clk                 (clk),
    .reset               (reset),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .response_valid      (table_response_valid),
    .response_data       (table_response_data),
    .table_access_valid  (table_access_valid),
    .table_access_write  (table_access_write),
    .table_access_state  (table_access_state),
    .table_access_data   (table_access_data),
    .table_access_granted(table_access_granted),
    .table_read_valid    (table_read_valid),
    .table_read_data     (table_read_data),
    .map_write           (map_write),
    .filter_write        (filter_write),
    .write_data          (map_write_data),
    .first_byte_map      (first_byte_map),
    .filter_entries      (filter_entries),
    .count_bytes         (count_bytes),
    .count_records       (count_records),
    .count_states        (count_states),
    .count_lost          (count_lost),
    .count_failures      (count_failures),
    .count_skips         (count_skips)
  );

  // FIRST-BYTE MAP AND FILTER
  first_byte_map u_first_byte_map (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .map_write     (map_write),
    .filter_write  (filter_write),
    .write_data    (map_write_data),
    .byte_map      (first_byte_map),
    .filter_entries(filter_entries)
  );

  // CROSSBAR AND BANKS
  logic [WALKERS-1:0]        request_issue;
  logic [WALKERS-1:0][1:0]   request_lane;
  logic [WALKERS-1:0][10:0]  request_state;
  logic [WALKERS-1:0]        return_valid;
  logic [WALKERS-1:0][63:0]  return_data;
  logic [MACROS-1:0]         macro_valid;
  logic [MACROS-1:0]         macro_write;
  logic [MACROS-1:0][6:0]    macro_address;
  logic [63:0]               macro_data;
  logic [MACROS-1:0][63:0]   macro_read_data;

  bank_crossbar #(
    .WALKERS(WALKERS)
  ) u_bank_crossbar (
    .clk                 (clk),
    .reset               (reset),
    .request_valid       (request_issue),
    .request_state       (request_state),
    .table_access_valid  (table_access_valid),
    .table_access_write  (table_access_write),
    .table_access_state  (table_access_state),
    .table_access_data   (table_access_data),
    .table_access_granted(table_access_granted),
    .table_read_valid    (table_read_valid),
    .table_read_data     (table_read_data),
    .macro_valid         (macro_valid),
    .macro_write         (macro_write),
    .macro_address       (macro_address),
    .macro_data          (macro_data),
    .macro_read_data     (macro_read_data),
    .return_valid        (return_valid),
    .return_data         (return_data)
  );

  // Bank b holds macros b and b + 8, which differ only in state bit 3.
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    state_bank u_state_bank (
      .clk          (clk),
      .macro_valid  ({macro_valid[b + BANKS], macro_valid[b]}),
      .macro_write  ({macro_write[b + BANKS], macro_write[b]}),
      .macro_address({macro_address[b + BANKS], macro_address[b]}),
      .macro_data   (macro_data),
      .read_data    ({macro_read_data[b + BANKS], macro_read_data[b]})
    );
  end

  // WALKERS
  logic [WALKERS-1:0]       item_valid;
  logic [WALKERS-1:0]       item_kind;
  logic [WALKERS-1:0][95:0] item_data;
  logic [WALKERS-1:0]       item_pop;

  for (genvar w = 0; w < WALKERS; w++) begin : gen_walker
    walker u_walker (
      .clk           (clk),
      .reset         (reset),
      .test_mode     (test_mode),
      .beat_valid    (walker_beat_valid[w]),
      .beat_lane     (beat_context[1:0]),
      .beat_data     (beat_data),
      .beat_bytes    (beat_bytes),
      .beat_first    (beat_first),
      .beat_last     (beat_last),
      .beat_flow     (beat_flow),
      .beat_header   (beat_header),
      .credit_valid  (walker_credit_valid[w]),
      .credit_lane   (walker_credit_lane[w]),
      .request_valid (request_issue[w]),
      .request_lane  (request_lane[w]),
      .request_state (request_state[w]),
      .return_valid  (return_valid[w]),
      .return_data   (return_data[w]),
      .first_byte_map(first_byte_map),
      .filter_entries(filter_entries),
      .item_valid    (item_valid[w]),
      .item_kind     (item_kind[w]),
      .item_data     (item_data[w]),
      .item_pop      (item_pop[w]),
      .count_bytes   (count_bytes[w]),
      .count_records (count_records[w]),
      .count_states  (count_states[w]),
      .count_lost    (count_lost[w]),
      .count_failures(count_failures[w]),
      .count_skips   (count_skips[w])
    );
  end

  // ITEM CHAIN
  logic        upstream_valid;
  logic        upstream_kind;
  logic [95:0] upstream_data;
  logic        upstream_ready;

  hop_fifo #(
    .WIDTH(97)
  ) u_item_input (
    .clk      (clk),
    .reset    (reset),
    .in_valid (item_in_valid),
    .in_ready (item_in_ready),
    .in_data  ({item_in_kind, item_in_data}),
    .out_valid(upstream_valid),
    .out_ready(upstream_ready),
    .out_data ({upstream_kind, upstream_data})
  );

  item_merge #(
    .WALKERS(WALKERS)
  ) u_item_merge (
    .clk           (clk),
    .reset         (reset),
    .column_index  (column),
    .upstream_valid(upstream_valid),
    .upstream_kind (upstream_kind),
    .upstream_data (upstream_data),
    .upstream_ready(upstream_ready),
    .item_valid    (item_valid),
    .item_kind     (item_kind),
    .item_data     (item_data),
    .item_pop      (item_pop),
    .out_valid     (item_out_valid),
    .out_kind      (item_out_kind),
    .out_data      (item_out_data),
    .out_ready     (item_out_ready)
  );

  // LOOP BOUND
  // A fetch captured at the macro pins at edge t returns during [t, t+1), and the same lane's
  // next request is registered at t+2. When that request wins at once, its address must be at
  // the pins for the capture at t+4. That check samples at t+5, when the win is visible. The
  // lane checks hold each lane to its turn, so its request comes neither earlier nor up to three
  // cycles later.
  function automatic logic pins_hold(
    input logic [MACROS-1:0]      valid,
    input logic [MACROS-1:0]      write,
    input logic [MACROS-1:0][6:0] address,
    input logic [10:0]            state
  );
    return valid[state[3:0]] && !write[state[3:0]] && address[state[3:0]] == state[10:4];
  endfunction

  // The checks hold from the first reset on. Before it the partition runs from its power-up
  // state, and its own reset register may even start high for a cycle, so they wait until the
  // reset has been held for eight cycles (the shortest core reset holds it for 16). The two
  // registers drive nothing but the checks, so synthesis removes them.
  logic [7:0] reset_history = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], reset};
    if (&reset_history) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar w = 0; w < WALKERS; w++) begin : gen_loop_check
    loop_bound: assert property (@(posedge clk) disable iff (reset || !checks_armed)
      return_valid[w]
        && $past(request_issue[w], 2)
        && $past(return_valid[w], 4)
        && $past(request_lane[w], 2) == $past(request_lane[w], 6)
      |-> pins_hold($past(macro_valid), $past(macro_write), $past(macro_address), $past(request_state[w], 2)));

    lane_turn_now: assert property (@(posedge clk) disable iff (reset || !checks_armed)
      request_issue[w] && return_valid[w] |-> request_lane[w] != $past(request_lane[w], 2));

    for (genvar k = 1; k <= 5; k++) begin : gen_turn
      if (k != 2) begin : gen_offset
        lane_turn: assert property (@(posedge clk) disable iff (reset || !checks_armed)
          request_issue[w] && $past(return_valid[w], k) |-> request_lane[w] != $past(request_lane[w], k + 2));
      end
    end
  end

endmodule
