// Boundary unit as its walker drives and reads it, for the mutant proofs.
module boundary_harness #(
  parameter bit EXTRA_DELIMITER = 1'b0  // the event that a delimiter register reset to 1 adds
) (
  input  logic        clk,
  input  logic        reset_request,

  input  logic        load,
  input  logic [52:0] load_state,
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

  // RESET OF AT LEAST 16 CYCLES
  // Every reset of the partition's logic lasts 16 cycles or more, so a request starts a reset
  // that the count holds for 15 further cycles.
  logic [3:0] reset_count;
  logic       reset;
  logic       reset_previous;

  always_ff @(posedge clk) begin
    if (reset_request) begin
      reset_count <= 4'd15;
    end else if (reset_count != 4'd0) begin
      reset_count <= reset_count - 4'd1;
    end
  end

  assign reset = reset_request || reset_count != 4'd0;

  always_ff @(posedge clk) begin
    reset_previous <= reset;
  end

  // SLOTS IN USE
  // The ring slot at the item stage steps by one each cycle. The walker's item stage registers
  // clear at every reset edge, so the unit gets nothing in the cycle after one. A context reaches
  // the unit with a byte or an event only after its load, so a slot takes them only once it has
  // been loaded since the reset.
  logic       quiet;
  logic       unit_load;
  logic [1:0] slot;
  logic [3:0] slot_loaded;
  logic       in_use;

  assign quiet = reset_previous;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 2'd0;
      slot_loaded <= '0;
    end else begin
      slot <= slot + 2'd1;
      if (unit_load) begin
        slot_loaded[slot] <= 1'b1;
      end
    end
  end

  assign unit_load = load && !quiet;
  assign in_use = !quiet && (load || slot_loaded[slot]);

  // UNIT
  logic        unit_event_delimiter;
  logic        unit_event_parameter;
  logic        unit_byte_valid;
  logic [2:0]  unit_current_depth;
  logic        unit_record_valid;
  logic [1:0]  unit_record_kind;
  logic [8:0]  unit_record_hash;
  logic [2:0]  unit_record_depth;
  logic [1:0]  unit_record_level;
  logic        unit_record_close;
  logic [52:0] unit_next_state;

  // The delimiter register reset to 1 is high in every cycle after a reset edge.
  assign unit_event_delimiter = event_delimiter && in_use || EXTRA_DELIMITER && reset_previous;
  assign unit_event_parameter = event_parameter && in_use;
  assign unit_byte_valid = byte_valid && in_use;

  boundary_unit u_boundary_unit (
    .clk            (clk),
    .reset          (reset),
    .load           (unit_load),
    .load_state     (load_state),
    .event_delimiter(unit_event_delimiter),
    .event_parameter(unit_event_parameter),
    .byte_valid     (unit_byte_valid),
    .byte_value     (byte_value),
    .current_depth  (unit_current_depth),
    .record_valid   (unit_record_valid),
    .record_kind    (unit_record_kind),
    .record_hash    (unit_record_hash),
    .record_depth   (unit_record_depth),
    .record_level   (unit_record_level),
    .record_close   (unit_record_close),
    .next_state     (unit_next_state)
  );

  // OUTPUTS THAT THE WALKER READS
  // The record flag counts in every cycle after one without a reset edge. The depth, the record fields and
  // the next state are read only for a context in use.
  assign record_valid = unit_record_valid && !quiet;
  assign current_depth = in_use ? unit_current_depth : 3'd0;
  assign record_kind = in_use ? unit_record_kind : 2'd0;
  assign record_hash = in_use ? unit_record_hash : 9'd0;
  assign record_depth = in_use ? unit_record_depth : 3'd0;
  assign record_level = in_use ? unit_record_level : 2'd0;
  assign record_close = in_use ? unit_record_close : 1'b0;
  assign next_state = in_use ? unit_next_state : 53'd0;

endmodule
