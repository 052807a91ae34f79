// Multipart boundary hashing and open-boundary stacks of the four contexts of a walker.
module boundary_unit
  import match_pkg::LANES;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        load,
  input  logic [52:0] load_state,        // saved state bits [63:11]
  input  logic        event_delimiter,
  input  logic        event_parameter,
  input  logic        byte_valid,
  input  logic [7:0]  byte_value,

  output logic [2:0]  current_depth,
  output logic        record_valid,
  output logic [1:0]  record_kind,
  output logic [8:0]  record_hash,
  output logic [2:0]  record_depth,
  output logic [1:0]  record_level,
  output logic        record_close,
  output logic [52:0] next_state
);

  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_DELIMITER = 2'd1;
  localparam logic [1:0] MODE_PARAMETER = 2'd2;
  localparam logic [1:0] MODE_HELD = 2'd3;

  localparam logic [1:0] KIND_DELIMITER = 2'd1;
  localparam logic [1:0] KIND_OPENED = 2'd2;
  localparam logic [1:0] KIND_OVERFLOW = 2'd3;

  localparam logic [7:0] CHAR_TAB = 8'h09;
  localparam logic [7:0] CHAR_LF = 8'h0A;
  localparam logic [7:0] CHAR_CR = 8'h0D;
  localparam logic [7:0] CHAR_SPACE = 8'h20;
  localparam logic [7:0] CHAR_QUOTE = 8'h22;
  localparam logic [7:0] CHAR_DASH = 8'h2D;
  localparam logic [7:0] CHAR_SEMICOLON = 8'h3B;

  // A step that would give 0 gives the byte instead, or 1 for a NUL byte, so only the
  // empty string hashes to 0 and no two bytes other than NUL give the same step.
  function automatic logic [8:0] hash_step(input logic [8:0] hash, input logic [7:0] value);
    logic [8:0] mixed;
    logic [7:0] fallback;
    mixed = {hash[6:0], hash[8:7]} ^ {1'b0, value};
    fallback = {value[7:1], value[0] | ~|value[7:1]};
    hash_step = mixed | ({9{~|mixed}} & {1'b0, fallback});
  endfunction

  // CONTEXT RING
  // The states of the four contexts rotate through a ring in step with the walker's
  // lanes, so the context of the item stage is always at the last position.
  logic [2:0] depth [LANES];
  logic [1:0] mode [LANES];
  logic [8:0] hash [LANES];
  logic [8:0] stack [LANES][4];
  logic [1:0] pending [LANES];  // pending dashes, or the held level
  logic       flag [LANES];     // in quotes, after a blank, or the held close

  // CURRENT STATE OF THE CONTEXT
  logic [2:0] depth_now;
  logic [1:0] mode_now;
  logic [8:0] hash_now;
  logic [8:0] stack_now [4];
  logic [1:0] pending_now;
  logic       flag_now;

  always_comb begin
    if (load) begin
      depth_now = load_state[2:0];
      mode_now = load_state[4:3];
      hash_now = load_state[13:5];
      stack_now[0] = load_state[22:14];
      stack_now[1] = load_state[31:23];
      stack_now[2] = load_state[40:32];
      stack_now[3] = load_state[49:41];
      pending_now = load_state[51:50];
      flag_now = load_state[52];
    end else begin
      depth_now = depth[LANES-1];
      mode_now = mode[LANES-1];
      hash_now = hash[LANES-1];
      stack_now = stack[LANES-1];
      pending_now = pending[LANES-1];
      flag_now = flag[LANES-1];
    end
  end

  assign current_depth = depth_now;

  // EVENTS FROM THE STATE WORD
  logic [1:0] mode_started;
  logic [8:0] hash_started;
  logic [1:0] pending_started;
  logic       flag_started;

  always_comb begin
    mode_started = mode_now;
    hash_started = hash_now;
    pending_started = pending_now;
    flag_started = flag_now;
    if (mode_now == MODE_NONE && event_delimiter) begin
      mode_started = MODE_DELIMITER;
      hash_started = 9'd0;
      pending_started = 2'd0;
      flag_started = 1'b0;
    end else if (mode_now == MODE_NONE && event_parameter) begin
      mode_started = MODE_PARAMETER;
      hash_started = 9'd0;
      pending_started = 2'd0;
      flag_started = 1'b0;
    end
  end

  // FIELDS BY MODE
  // An event only starts a mode from none, with these fields at 0, so they are
  // decoded from the current state to keep the events off the search.
  logic       delimiter_mode;
  logic       held;
  logic       quoted;
  logic [1:0] dashes;

  assign delimiter_mode = mode_started == MODE_DELIMITER || mode_started == MODE_HELD;
  assign held = mode_now == MODE_HELD;
  assign quoted = mode_now == MODE_PARAMETER && flag_now;
  assign dashes = mode_now == MODE_DELIMITER ? pending_now : 2'd0;

  // BYTE CLASSES
  logic is_dash;
  logic is_line_end;
  logic is_blank;
  logic is_quote;
  logic is_semicolon;

  assign is_dash = byte_value == CHAR_DASH;
  assign is_line_end = byte_value == CHAR_CR || byte_value == CHAR_LF;
  assign is_blank = byte_value == CHAR_SPACE || byte_value == CHAR_TAB;
  assign is_quote = byte_value == CHAR_QUOTE;
  assign is_semicolon = byte_value == CHAR_SEMICOLON;

  // HASH CANDIDATES
  logic [8:0] mixed_one_dash;
  logic [8:0] hash_one_dash;
  logic [8:0] hash_two_dashes;
  logic [8:0] hash_dashed;
  logic [8:0] hash_with_byte;

  assign mixed_one_dash = {hash_now[6:0], hash_now[8:7]} ^ {1'b0, CHAR_DASH};
  assign hash_one_dash = hash_step(hash_started, CHAR_DASH);
  assign hash_two_dashes = hash_step(hash_one_dash, CHAR_DASH);

  always_comb begin
    case (dashes)
      2'd1: hash_dashed = hash_one_dash;
      2'd2: hash_dashed = hash_two_dashes;
      default: hash_dashed = hash_started;
    endcase
  end

  assign hash_with_byte = hash_step(hash_dashed, byte_value);

  // STRING ENDS
  // A blank on a delimiter line is padding only when the line ends after it. The first
  // blank of a run therefore searches the stack as a line end would, and a match is held
  // (mode 3) to the line end, where it serves if the whole line matches nothing.
  logic line_end;
  logic first_blank;
  logic parameter_end;

  assign line_end = byte_valid && delimiter_mode && is_line_end;
  assign first_blank = byte_valid && mode_started == MODE_DELIMITER && !flag_started && is_blank;
  assign parameter_end = byte_valid && mode_started == MODE_PARAMETER
                         && (quoted ? is_quote || is_line_end
                                    : is_line_end || is_semicolon || is_blank && hash_started != 9'd0);

  // STACK SEARCH
  // Every hash candidate is compared at once and picked afterwards, to keep the
  // compare off the end of the pending-dash logic. An entry in use is never 0, so the
  // dashed compare takes the step before its zero fix-up and checks that case apart,
  // and a string started in this cycle is empty and searched for nothing, which keeps
  // the events off the compare.
  // With two dashes pending the line is a close of the running hash or a delimiter of
  // the string with both dashes in, so both are searched. The entry nearest the top
  // wins, and a delimiter wins a tie within one entry, since a missed close heals at
  // the next line of an enclosing boundary while a false close would drop the parts.
  logic [8:0] hash_now_two_dashes;
  logic       searching;
  logic [3:0] level_match;
  logic [3:0] level_close;
  logic       whole_found;
  logic [1:0] whole_level;
  logic       whole_close;
  logic       level_found;
  logic [1:0] level;
  logic       close;
  logic [8:0] delimiter_hash;

  assign hash_now_two_dashes = hash_step(hash_step(hash_now, CHAR_DASH), CHAR_DASH);
  assign searching = mode_now == MODE_DELIMITER || mode_now == MODE_HELD;

  for (genvar entry = 0; entry < 4; entry++) begin : g_search
    logic plain_match;
    logic dashed_match;
    logic two_dashes_match;

    assign plain_match = stack_now[entry] == hash_now;
    assign dashed_match = stack_now[entry] == mixed_one_dash
                          || stack_now[entry] == {1'b0, CHAR_DASH} && mixed_one_dash == 9'd0;
    assign two_dashes_match = stack_now[entry] == hash_now_two_dashes;
    assign level_close[entry] = dashes == 2'd2 && plain_match && !two_dashes_match;
    assign level_match[entry] = searching && depth_now > entry
                                && (dashes == 2'd1 ? dashed_match
                                                   : plain_match || dashes == 2'd2 && two_dashes_match);
  end

  always_comb begin
    whole_found = |level_match;
    whole_level = 2'd0;
    whole_close = 1'b0;
    for (int entry = 0; entry < 4; entry++) begin
      if (level_match[entry]) begin
        whole_level = entry[1:0];
        whole_close = level_close[entry];
      end
    end
  end

  // A held match serves only when the whole line matches nothing. Without either no
  // record is made, so each pick below is steered by the search result alone, which
  // keeps the mode decode off the end of the compare.
  assign level_found = whole_found || held;
  assign level = whole_found ? whole_level : pending_now;
  assign close = whole_found ? whole_close : flag_now;
  assign delimiter_hash = stack_now[level];

  // NEXT STATE OF THE CONTEXT
  // Fields out of use are cleared, so a saved state has one encoding.
  logic [2:0] depth_next;
  logic [1:0] mode_next;
  logic [8:0] hash_next;
  logic [8:0] stack_next [4];
  logic [1:0] pending_next;
  logic       flag_next;

  always_comb begin
    depth_next = depth_now;
    mode_next = mode_started;
    hash_next = hash_started;
    stack_next = stack_now;
    pending_next = pending_started;
    flag_next = flag_started;
    record_valid = 1'b0;
    record_kind = KIND_DELIMITER;
    record_hash = 9'd0;
    record_depth = depth_now;
    record_level = 2'd0;
    record_close = 1'b0;

    if (byte_valid && delimiter_mode) begin
      if (line_end) begin
        hash_next = 9'd0;
        mode_next = MODE_NONE;
        pending_next = 2'd0;
        flag_next = 1'b0;
        if (level_found) begin
          depth_next = close ? {1'b0, level} : {1'b0, level} + 3'd1;
          record_valid = 1'b1;
          record_hash = delimiter_hash;
          record_depth = depth_next;
          record_level = level;
          record_close = close;
          for (int entry = 0; entry < 4; entry++) begin
            if (entry >= depth_next) begin
              stack_next[entry] = 9'd0;
            end
          end
        end
      end else if (held) begin
        hash_next = hash_with_byte;
      end else if (first_blank) begin
        hash_next = hash_with_byte;
        mode_next = level_found ? MODE_HELD : MODE_DELIMITER;
        pending_next = level_found ? level : 2'd0;
        flag_next = level_found ? close : 1'b1;
      end else if (is_blank) begin
        hash_next = hash_with_byte;
      end else if (is_dash && dashes != 2'd2) begin
        pending_next = dashes + 2'd1;
        flag_next = 1'b0;
      end else if (is_dash) begin
        hash_next = hash_one_dash;
      end else begin
        hash_next = hash_with_byte;
        pending_next = 2'd0;
        flag_next = 1'b0;
      end
    end

    if (byte_valid && mode_started == MODE_PARAMETER) begin
      if (parameter_end) begin
        mode_next = MODE_NONE;
        hash_next = 9'd0;
        flag_next = 1'b0;
        if (hash_started != 9'd0) begin
          record_valid = 1'b1;
          record_hash = hash_started;
          if (depth_now[2]) begin
            record_kind = KIND_OVERFLOW;
          end else begin
            record_kind = KIND_OPENED;
            depth_next = depth_now + 3'd1;
            stack_next[depth_now[1:0]] = hash_started;
          end
          record_depth = depth_next;
        end
      end else if (!quoted && is_quote && hash_started == 9'd0) begin
        flag_next = 1'b1;
      end else if (quoted || !is_blank) begin
        hash_next = hash_with_byte;
      end
    end
  end

  assign next_state = {flag_next, pending_next,
                       stack_next[3], stack_next[2], stack_next[1], stack_next[0],
                       hash_next, mode_next, depth_next};

  // RING UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < LANES; index++) begin
        depth[index] <= 3'd0;
        mode[index] <= MODE_NONE;
        pending[index] <= 2'd0;
        flag[index] <= 1'b0;
      end
    end else begin
      depth[0] <= depth_next;
      mode[0] <= mode_next;
      pending[0] <= pending_next;
      flag[0] <= flag_next;
      for (int index = 1; index < LANES; index++) begin
        depth[index] <= depth[index-1];
        mode[index] <= mode[index-1];
        pending[index] <= pending[index-1];
        flag[index] <= flag[index-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    hash[0] <= hash_next;
    stack[0] <= stack_next;
    for (int index = 1; index < LANES; index++) begin
      hash[index] <= hash[index-1];
      stack[index] <= stack[index-1];
    end
  end

endmodule
