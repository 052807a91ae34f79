// Automaton walker with four interleaved flow contexts, one byte per cycle at peak.
module walker
  import match_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_mode,

  input  logic                          beat_valid,
  input  logic [1:0]                    beat_lane,
  input  logic [255:0]                  beat_data,
  input  logic [5:0]                    beat_bytes,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          beat_first,  // the dispatcher orders the beats
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          beat_last,
  input  logic [15:0]                   beat_flow,
  input  logic [63:0]                   beat_header,

  output logic                          credit_valid,
  output logic [1:0]                    credit_lane,

  output logic                          request_valid,
  output logic [1:0]                    request_lane,
  output logic [STATE_BITS-1:0]         request_state,
  input  logic                          return_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                   return_data,  // bit 63 is spare
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [255:0]                  first_byte_map,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FILTER_ENTRIES*64-1:0]  filter_entries,  // bits [63:54] of each entry are reserved
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                          item_valid,
  output logic                          item_kind,
  output logic [95:0]                   item_data,
  input  logic                          item_pop,

  output logic                          count_bytes,
  output logic [1:0]                    count_records,
  output logic                          count_states,
  output logic                          count_lost,
  output logic                          count_failures,
  output logic                          count_skips
);

  localparam int QUEUE_ENTRIES = 8;
  localparam int ITEM_BITS = 81;  // kind and the 80 data bits that any item uses

  function automatic logic [7:0] fold(input logic [7:0] value);
    fold = value >= 8'h41 && value <= 8'h5A ? value | 8'h20 : value;
  endfunction

  typedef struct packed {
    logic                  loaded;
    logic                  exhausted;   // every byte of the segment consumed
    logic                  entered;
    logic [STATE_BITS-1:0] state;
    logic [5:0]            position;
  } context_t;

  // LANE COUNTER
  // The select stage serves one lane a cycle in turn. The lane whose word returns
  // in a cycle selects in the next one, and the lane two ahead prepares its byte.
  logic [1:0] select_lane;
  logic [1:0] prepare_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_lane <= 2'd0;
    end else begin
      select_lane <= select_lane + 2'd1;
    end
  end

  assign prepare_lane = {!select_lane[1], select_lane[0]};

  // CONTEXT RING
  // Context state rotates with the lanes: a context is written at position 0 by its
  // select stage, prepares from position 1 and selects again from position 3.
  context_t       ring [LANES];
  logic [15:0]    ring_flow [LANES];
  context_t       context_now;
  context_t       context_next;
  logic [15:0]    flow_next;

  assign context_now = ring[LANES-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < LANES; index++) begin
        ring[index] <= '0;
      end
    end else begin
      ring[0] <= context_next;
      for (int index = 1; index < LANES; index++) begin
        ring[index] <= ring[index-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_flow[0] <= flow_next;
    for (int index = 1; index < LANES; index++) begin
      ring_flow[index] <= ring_flow[index-1];
    end
  end

  // CONTEXT BUFFERS
  logic [LANES-1:0] head_valid;
  logic [5:0]       head_bytes [LANES];
  logic [LANES-1:0] head_last;
  logic [15:0]      head_flow [LANES];
  logic [63:0]      head_header [LANES];
  logic [7:0]       head_byte [LANES];
  logic [LANES-1:0] release_head;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_buffer
    context_buffer u_context_buffer (
      .clk         (clk),
      .reset       (reset),
      .test_mode   (test_mode),
      .write_valid (beat_valid && beat_lane == lane),
      .write_data  (beat_data),
      .write_bytes (beat_bytes),
      .write_last  (beat_last),
      .write_flow  (beat_flow),
      .write_header(beat_header),
      .release_head(release_head[lane]),
      .read_index  (ring[1].position[4:0]),
      .head_valid  (head_valid[lane]),
      .head_bytes  (head_bytes[lane]),
      .head_last   (head_last[lane]),
      .head_flow   (head_flow[lane]),
      .head_header (head_header[lane]),
      .head_byte   (head_byte[lane])
    );
  end

  // PREPARE STAGE
  // The byte and the state ID of the next turn are known two cycles ahead, because
  // only the context's own turn changes them.
  logic                  prepare_load;
  logic [STATE_BITS-1:0] prepare_state_next;
  logic                  prepare_beat_end;
  logic [7:0]            prepare_byte;
  logic                  prepare_terminator;

  assign prepare_load = !ring[1].loaded && head_valid[prepare_lane];
  assign prepare_state_next = ring[1].loaded ? ring[1].state : head_header[prepare_lane][STATE_BITS-1:0];
  // A beat also ends at its byte 31, and a count of 0 ends it at its first byte, so that a count
  // outside 1 to 32 still ends the segment and frees the slot.
  assign prepare_beat_end = {1'b0, ring[1].position[4:0]} + 6'd1 >= head_bytes[prepare_lane]
                            || &ring[1].position[4:0];
  assign prepare_byte = head_byte[prepare_lane];
  assign prepare_terminator = prepare_byte == 8'h09 || prepare_byte == 8'h0A || prepare_byte == 8'h0D
                              || prepare_byte == 8'h20 || prepare_byte == 8'h22 || prepare_byte == 8'h3B;

  logic                  prepared_load;
  logic                  prepared_have_byte;
  logic [STATE_BITS-1:0] prepared_state;
  logic [7:0]            prepared_byte;
  logic [7:0]            prepared_folded;
  logic [3:0][5:0]       map_select;    // copies of the folded byte, one per quarter of the map
  logic [1:0]            map_quarter;
  logic [4:0]            class_select;  // copy of the folded byte for the filter masks
  logic                  prepared_terminator;
  logic                  prepared_beat_end;
  logic                  prepared_segment_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      prepared_load <= 1'b0;
      prepared_have_byte <= 1'b0;
    end else begin
      prepared_load <= prepare_load;
      prepared_have_byte <= head_valid[prepare_lane];
    end
  end

  // The map lookup's select bits would drive over a hundred multiplexers each, so every quarter
  // of the map has its own copy of them.
  logic [7:0] prepare_folded;

  assign prepare_folded = fold(prepare_byte);

  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      map_select[quarter] <= prepare_folded[5:0];
    end
  end

  always_ff @(posedge clk) begin
    prepared_state <= prepare_state_next;
    prepared_byte <= prepare_byte;
    prepared_folded <= prepare_folded;
    map_quarter <= prepare_folded[7:6];
    class_select <= prepare_folded[4:0];
    prepared_terminator <= prepare_terminator;
    prepared_beat_end <= prepare_beat_end;
    prepared_segment_end <= prepare_beat_end && head_last[prepare_lane];
  end

  // RETURN TRACKING
  logic request_in_crossbar;
  logic request_at_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_in_crossbar <= 1'b0;
      request_at_bank <= 1'b0;
    end else begin
      request_in_crossbar <= request_valid;
      request_at_bank <= request_in_crossbar;
    end
  end

  // READ STAGE
  // Everything that depends only on the state ID and the byte is found here, so
  // that the select stage is left with the label compare and the state mux.

  // Continuation filter lookup
  logic [FILTER_ENTRIES-1:0] filter_skip_entry;
  logic [FILTER_ENTRIES-1:0] filter_failure_root;
  logic [STATE_BITS-1:0]     filter_failure [FILTER_ENTRIES];
  logic                      read_skip;
  logic [STATE_BITS-1:0]     read_skip_failure;
  logic                      read_skip_to_root;

  for (genvar entry = 0; entry < FILTER_ENTRIES; entry++) begin : g_filter
    logic [STATE_BITS-1:0] filter_state;
    logic [31:0]           class_mask;

    assign filter_state = filter_entries[64*entry +: STATE_BITS];
    assign filter_failure[entry] = filter_entries[64*entry+11 +: STATE_BITS];
    assign filter_failure_root[entry] = filter_failure[entry] == '0;
    assign class_mask = filter_entries[64*entry+22 +: 32];
    assign filter_skip_entry[entry] = filter_state == prepared_state && !class_mask[class_select];
  end

  always_comb begin
    read_skip = |filter_skip_entry;
    read_skip_to_root = &(~filter_skip_entry | filter_failure_root);
    read_skip_failure = '0;
    for (int entry = 0; entry < FILTER_ENTRIES; entry++) begin
      if (filter_skip_entry[entry]) begin
        read_skip_failure = read_skip_failure | filter_failure[entry];
      end
    end
  end

  // First-byte map lookup
  logic [3:0] quarter_hit;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_map_quarter
    assign quarter_hit[quarter] = first_byte_map[64*quarter + map_select[quarter]];
  end

  // Word register at E5
  logic [62:0]           turn_word;  // bit 63 is spare
  logic                  turn_word_valid;
  logic                  turn_load;
  logic                  turn_have_byte;
  logic [STATE_BITS-1:0] turn_state;
  logic                  turn_at_root;
  logic [7:0]            turn_byte;
  logic [7:0]            turn_folded;
  logic                  turn_map_hit;
  logic                  turn_skip;
  logic [STATE_BITS-1:0] turn_skip_failure;
  logic                  turn_skip_to_root;
  logic                  turn_beat_end;
  logic                  turn_segment_end;
  logic                  turn_terminator;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn_word_valid <= 1'b0;
      turn_load <= 1'b0;
      turn_have_byte <= 1'b0;
      count_lost <= 1'b0;
    end else begin
      turn_word_valid <= request_at_bank && return_valid;
      turn_load <= prepared_load;
      turn_have_byte <= prepared_have_byte;
      count_lost <= request_at_bank && !return_valid;
    end
  end

  always_ff @(posedge clk) begin
    turn_word <= return_data[62:0];
    turn_state <= prepared_state;
    turn_at_root <= prepared_state == '0;
    turn_byte <= prepared_byte;
    turn_folded <= prepared_folded;
    turn_map_hit <= quarter_hit[map_quarter];
    turn_skip <= read_skip;
    turn_skip_failure <= read_skip_failure;
    turn_skip_to_root <= read_skip_to_root;
    turn_beat_end <= prepared_beat_end;
    turn_segment_end <= prepared_segment_end;
    turn_terminator <= prepared_terminator;
  end

  // SELECT STAGE
  logic [7:0]            word_label0;
  logic [STATE_BITS-1:0] word_next0;
  logic [7:0]            word_label1;
  logic [STATE_BITS-1:0] word_next1;
  logic [STATE_BITS-1:0] word_failure;
  logic [11:0]           word_output;
  logic                  word_delimiter;
  logic                  word_parameter;

  assign word_label0 = turn_word[7:0];
  assign word_next0 = turn_word[18:8];
  assign word_label1 = turn_word[26:19];
  assign word_next1 = turn_word[37:27];
  assign word_failure = turn_word[48:38];
  assign word_output = turn_word[60:49];
  assign word_delimiter = turn_word[61];
  assign word_parameter = turn_word[62];

  // Queue room, counting the items of the turn still in the item stage
  logic [3:0] queue_count;
  logic       post_keyword;
  logic       post_state_return;
  logic       post_terminator;
  logic [3:0] queue_claimed;
  logic       stall;

  assign queue_claimed = queue_count + {3'd0, post_keyword} + {3'd0, post_state_return} + {3'd0, post_terminator};
  assign stall = queue_claimed > 4'(QUEUE_ENTRIES - 2);

  // Turn conditions
  logic loaded;
  logic exhausted;
  logic entered;
  logic active;
  logic word_ready;
  logic emit;
  logic keyword;
  logic finish;
  logic byte_turn;
  logic refetch;

  assign loaded = context_now.loaded;
  assign exhausted = context_now.exhausted;
  assign entered = context_now.entered;
  assign active = loaded || turn_load;
  assign word_ready = turn_at_root || turn_word_valid;
  assign emit = loaded && entered && turn_word_valid;
  assign keyword = emit && word_output != '0;
  assign finish = loaded && exhausted && word_ready;
  assign byte_turn = active && !(loaded && exhausted) && word_ready && turn_have_byte;
  assign refetch = active && !turn_at_root && !turn_word_valid
                   || loaded && !exhausted && turn_word_valid && !turn_have_byte;

  // Next-state select
  logic                  label0_hit;
  logic                  label1_hit;
  logic                  label_hit;
  logic [STATE_BITS-1:0] failure_state;
  logic                  failure_to_root;
  logic                  to_root;
  logic                  consumed;
  logic [STATE_BITS-1:0] root_next;
  logic [STATE_BITS-1:0] step_next;
  logic                  step_request;

  assign label0_hit = turn_folded == word_label0 && word_next0 != '0;
  assign label1_hit = turn_folded == word_label1 && word_next1 != '0;
  assign label_hit = label0_hit || label1_hit;
  assign failure_state = turn_skip ? turn_skip_failure : word_failure;
  assign failure_to_root = turn_skip ? turn_skip_to_root : word_failure == '0;
  assign to_root = turn_at_root || !label_hit && failure_to_root;
  assign consumed = byte_turn && (to_root || label_hit);
  assign root_next = turn_map_hit ? {3'b001, turn_folded} : '0;

  always_comb begin
    if (to_root) begin
      step_next = root_next;
    end else if (label0_hit) begin
      step_next = word_next0;
    end else if (label1_hit) begin
      step_next = word_next1;
    end else begin
      step_next = failure_state;
    end
  end

  assign step_request = !to_root || turn_map_hit;

  // Turn outcome
  logic                  turn_request;
  logic [STATE_BITS-1:0] next_state;
  logic                  segment_done;
  logic                  state_return;

  assign turn_request = byte_turn ? step_request : refetch;
  assign next_state = byte_turn ? step_next : turn_state;
  assign segment_done = consumed && turn_segment_end;

  // A keyword record and a boundary record can come with the segment's last
  // byte, so the state return then waits for the next turn to keep two items a turn.
  assign state_return = finish || segment_done && !step_request && !keyword;

  // Context update
  always_comb begin
    context_next = context_now;
    flow_next = ring_flow[LANES-1];
    if (!stall && state_return) begin
      context_next = '0;
    end else if (!stall) begin
      context_next.loaded = active;
      context_next.exhausted = exhausted && loaded || segment_done;
      context_next.entered = byte_turn ? label_hit || to_root && turn_map_hit : entered && !emit;
      context_next.state = next_state;
      context_next.position = context_now.position + {5'd0, consumed};
    end
    if (!stall && turn_load) begin
      flow_next = head_flow[select_lane];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_release
    assign release_head[lane] = !stall && consumed && turn_beat_end && select_lane == lane;
  end

  // Request, credit and event registers at E2
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      credit_valid <= 1'b0;
      count_bytes <= 1'b0;
      count_failures <= 1'b0;
      count_skips <= 1'b0;
    end else begin
      request_valid <= !stall && turn_request;
      credit_valid <= !stall && consumed && turn_beat_end;
      count_bytes <= !stall && consumed;
      count_failures <= !stall && byte_turn && !to_root && !label_hit;
      count_skips <= !stall && byte_turn && !turn_at_root && !label_hit && turn_skip;
    end
  end

  always_ff @(posedge clk) begin
    request_lane <= select_lane;
    request_state <= next_state;
    credit_lane <= select_lane;
  end

  // ITEM STAGE
  logic [15:0]           post_flow;
  logic [11:0]           post_output;
  logic [STATE_BITS-1:0] post_keyword_state;
  logic [5:0]            post_keyword_offset;
  logic                  post_event_delimiter;
  logic                  post_event_parameter;
  logic                  post_byte_valid;
  logic [7:0]            post_byte;
  logic [5:0]            post_byte_offset;
  logic                  post_load;
  logic [52:0]           post_load_state;
  logic [STATE_BITS-1:0] post_return_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      post_keyword <= 1'b0;
      post_state_return <= 1'b0;
      post_terminator <= 1'b0;
      post_event_delimiter <= 1'b0;
      post_event_parameter <= 1'b0;
      post_byte_valid <= 1'b0;
      post_load <= 1'b0;
    end else begin
      post_keyword <= !stall && keyword;
      post_state_return <= !stall && state_return;
      post_terminator <= !stall && consumed && turn_terminator;
      post_event_delimiter <= !stall && emit && word_delimiter;
      post_event_parameter <= !stall && emit && word_parameter;
      post_byte_valid <= !stall && consumed;
      post_load <= !stall && turn_load;
    end
  end

  always_ff @(posedge clk) begin
    post_flow <= turn_load ? head_flow[select_lane] : ring_flow[LANES-1];
    post_output <= word_output;
    post_keyword_state <= turn_state;
    post_keyword_offset <= context_now.position - 6'd1;
    post_byte <= turn_byte;
    post_byte_offset <= context_now.position;
    post_load_state <= head_header[select_lane][63:11];
    post_return_state <= state_return && !finish ? '0 : turn_state;
  end

  // Boundary unit, one cycle behind the select stage
  logic [2:0]  boundary_depth;
  logic        boundary_record;
  logic [1:0]  boundary_kind;
  logic [8:0]  boundary_hash;
  logic [2:0]  boundary_record_depth;
  logic [1:0]  boundary_level;
  logic        boundary_close;
  logic [52:0] boundary_state;

  boundary_unit u_boundary_unit (
    .clk            (clk),
    .reset          (reset),
    .load           (post_load),
    .load_state     (post_load_state),
    .event_delimiter(post_event_delimiter),
    .event_parameter(post_event_parameter),
    .byte_valid     (post_byte_valid),
    .byte_value     (post_byte),
    .current_depth  (boundary_depth),
    .record_valid   (boundary_record),
    .record_kind    (boundary_kind),
    .record_hash    (boundary_hash),
    .record_depth   (boundary_record_depth),
    .record_level   (boundary_level),
    .record_close   (boundary_close),
    .next_state     (boundary_state)
  );

  // Items of the turn in order: keyword record, boundary record, state return
  logic [ITEM_BITS-1:0] keyword_item;
  logic [ITEM_BITS-1:0] boundary_item;
  logic [ITEM_BITS-1:0] return_item;
  logic [ITEM_BITS-1:0] first_item;
  logic [ITEM_BITS-1:0] second_item;
  logic                 write_first;
  logic                 write_second;
  logic                 may_write_first;
  logic                 may_write_second;

  assign keyword_item = {1'b0, 18'd0, post_keyword_state, 1'b0, 2'd0, boundary_depth, 9'd0,
                         post_output, 2'd0, post_keyword_offset, post_flow};
  assign boundary_item = {1'b0, 18'd0, 11'd0, boundary_close, boundary_level, boundary_record_depth,
                          boundary_hash, 12'd0, boundary_kind, post_byte_offset, post_flow};
  assign return_item = {1'b1, post_flow, boundary_state, post_return_state};

  always_comb begin
    if (post_keyword) begin
      first_item = keyword_item;
    end else if (boundary_record) begin
      first_item = boundary_item;
    end else begin
      first_item = return_item;
    end
    second_item = post_keyword && boundary_record ? boundary_item : return_item;
    write_first = post_keyword || boundary_record || post_state_return;
    write_second = post_keyword && (boundary_record || post_state_return) || boundary_record && post_state_return;
  end

  // The entry clocks are enabled for every item the turn may make, ahead of the
  // boundary unit's result. An entry written but not counted is free space.
  assign may_write_first = post_keyword || post_terminator || post_state_return;
  assign may_write_second = post_keyword && (post_terminator || post_state_return) || post_terminator && post_state_return;

  // ITEM QUEUE
  // Entries load rarely, so each one runs on its own gated clock. The stall rule
  // keeps the two entries at the tail free whenever the item stage writes.
  logic [ITEM_BITS-1:0]     queue_entry [QUEUE_ENTRIES];
  logic [QUEUE_ENTRIES-1:0] queue_tail;  // one-hot
  logic [QUEUE_ENTRIES-1:0] queue_tail_next;
  logic [2:0]               queue_head;
  logic                     queue_pop;
  logic [ITEM_BITS-1:0]     queue_head_entry;
  logic                     tail_even;
  logic [ITEM_BITS-1:0]     even_item;
  logic [ITEM_BITS-1:0]     odd_item;

  assign queue_tail_next = {queue_tail[QUEUE_ENTRIES-2:0], queue_tail[QUEUE_ENTRIES-1]};

  // The two items of a turn always land on one even and one odd entry, so the
  // entries of each parity share one input.
  assign tail_even = |(queue_tail & {QUEUE_ENTRIES / 2 {2'b01}});
  assign even_item = tail_even ? first_item : second_item;
  assign odd_item = tail_even ? second_item : first_item;

  assign item_valid = queue_count != '0;
  assign queue_head_entry = queue_entry[queue_head];
  assign item_kind = queue_head_entry[ITEM_BITS-1];
  assign item_data = {16'd0, queue_head_entry[ITEM_BITS-2:0]};
  assign queue_pop = item_pop && item_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= QUEUE_ENTRIES'(1);
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + {2'd0, queue_pop};
      if (write_second) begin
        queue_tail <= {queue_tail_next[QUEUE_ENTRIES-2:0], queue_tail_next[QUEUE_ENTRIES-1]};
      end else if (write_first) begin
        queue_tail <= queue_tail_next;
      end
      queue_count <= queue_count + {3'd0, write_first} + {3'd0, write_second} - {3'd0, queue_pop};
    end
  end

  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_queue
    logic                 entry_write;
    logic                 entry_clock;
    logic [ITEM_BITS-1:0] item;

    assign entry_write = may_write_first && queue_tail[entry] || may_write_second && queue_tail_next[entry];

    clock_gate u_clock_gate (
      .clock      (clk),
      .enable     (entry_write),
      .test_enable(test_mode),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      item <= entry % 2 == 0 ? even_item : odd_item;
    end

    assign queue_entry[entry] = item;
  end

  // Item events
  always_ff @(posedge clk) begin
    if (reset) begin
      count_records <= 2'd0;
      count_states <= 1'b0;
    end else begin
      count_records <= {1'b0, post_keyword} + {1'b0, boundary_record};
      count_states <= post_state_return;
    end
  end

endmodule
