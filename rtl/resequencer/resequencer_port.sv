// ============================================================================
// resequencer_port.sv : completion input, skid buffer and beat stages
// ============================================================================

module resequencer_port
  import deagg_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // completion port
  input  logic                  completion_valid,
  output logic                  completion_ready,
  input  logic [DATA_W-1:0]     completion_data,
  input  logic [TAG_W-1:0]      completion_tag,

  // first beats taken but not yet looked up
  output logic [2:0]            queued_first,
  output logic [3*USER_W-1:0]   queued_user,

  // lookup stage
  output logic                  lookup_valid,
  output logic [TAG_W-1:0]      lookup_tag,
  output logic [NUM_USERS-1:0]  lookup_select,

  // decision stage
  output logic                  decide_valid,
  output logic [TAG_W-1:0]      decide_tag,
  output logic                  decide_first,
  output logic                  decide_load,
  input  logic                  decide_advance,
  input  logic                  decide_allocate,
  input  logic [SLOT_W-1:0]     allocate_slot,

  // codeword in flight
  output logic                  flight_storing,
  output logic                  flight_busy,
  output logic [2:0]            flight_position,
  output logic [SLOT_W-1:0]     flight_slot,

  // bank write of the decision beat
  output logic                  write_request,
  output logic [SLOT_W-1:0]     write_slot,
  output logic [DATA_W-1:0]     write_data
);

  localparam int HELD     = 4;
  localparam int BEAT_LSB = USER_W + INDEX_W + 1;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic              input_valid;
  logic [DATA_W-1:0] input_data;
  logic [TAG_W-1:0]  input_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= completion_valid && completion_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= completion_data;
    input_tag  <= completion_tag;
  end

  // ---------------------------------------------------------------------------
  // Beat data
  // ---------------------------------------------------------------------------

  // Data waits in a ring from the input register until its beat leaves the
  // decision stage, so that only the tags follow the stage handshakes. The
  // ring holds the two skid entries and the lookup and decision beats.
  logic [DATA_W-1:0] held_data [HELD];
  logic [1:0]        held_write;
  logic [1:0]        held_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_write <= 2'd0;
      held_read  <= 2'd0;
    end else begin
      if (input_valid) begin
        held_write <= held_write + 2'd1;
      end
      if (decide_valid && decide_advance) begin
        held_read <= held_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      held_data[held_write] <= input_data;
    end
  end

  assign write_data = held_data[held_read];

  // ---------------------------------------------------------------------------
  // Skid buffer of tags
  // ---------------------------------------------------------------------------

  logic [TAG_W-1:0]  skid_tag [2];
  logic [1:0]        skid_count;
  logic              skid_read;
  logic              skid_write;
  logic [1:0]        skid_count_next;
  logic              head_valid;
  logic [TAG_W-1:0]  head_tag;
  logic              lookup_load;
  logic              skid_push;
  logic              skid_pop;

  assign head_valid = (skid_count != 2'd0) || input_valid;
  assign head_tag   = (skid_count != 2'd0) ? skid_tag[skid_read] : input_tag;

  assign decide_load = lookup_valid && (!decide_valid || decide_advance);
  assign lookup_load = head_valid && (!lookup_valid || decide_load);

  // the input beat bypasses an empty buffer
  assign skid_pop  = lookup_load && (skid_count != 2'd0);
  assign skid_push = input_valid && !(lookup_load && (skid_count == 2'd0));

  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
      if (skid_push) begin
        skid_write <= !skid_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_tag[skid_write] <= input_tag;
    end
  end

  assign queued_first = {input_valid && (input_tag[BEAT_LSB +: 4] == 4'd0),
                         (skid_count == 2'd2) && (skid_tag[!skid_read][BEAT_LSB +: 4] == 4'd0),
                         (skid_count != 2'd0) && (skid_tag[skid_read][BEAT_LSB +: 4] == 4'd0)};
  assign queued_user  = {input_tag[USER_W-1:0], skid_tag[!skid_read][USER_W-1:0], skid_tag[skid_read][USER_W-1:0]};

  // Ready is shown only while the buffer can hold the beat in the input
  // register and one more, because the source samples it in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      completion_ready <= 1'b0;
    end else begin
      completion_ready <= ({1'b0, skid_count_next} + {2'b0, completion_valid && completion_ready}) <= 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup and decision stages
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      if (lookup_load) begin
        lookup_valid <= 1'b1;
      end else if (decide_load) begin
        lookup_valid <= 1'b0;
      end
      if (decide_load) begin
        decide_valid <= 1'b1;
      end else if (decide_advance) begin
        decide_valid <= 1'b0;
      end
    end
  end

  // The user of the lookup beat is also kept one-hot, so that the 64-way
  // read of its state needs no decoder behind the register, and the first
  // beat of a codeword is marked as it enters the decision stage, because
  // most of the release loop waits for that flag.
  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_tag    <= head_tag;
      lookup_select <= NUM_USERS'(1) << head_tag[USER_W-1:0];
    end
    if (decide_load) begin
      decide_tag   <= lookup_tag;
      decide_first <= (lookup_tag[BEAT_LSB +: 4] == 4'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Codeword in flight
  // ---------------------------------------------------------------------------

  tag_t tag;
  logic first_beat;

  assign tag        = tag_t'(decide_tag);
  assign first_beat = decide_first;

  // The two flags are equal, flight_storing being the release loop's own
  // copy. Both clear at the last beat, so that a later beat with no first
  // beat before it writes nothing and completes nothing.
  always_ff @(posedge clk) begin
    if (reset) begin
      flight_storing <= 1'b0;
      flight_busy    <= 1'b0;
    end else if (decide_valid && decide_advance) begin
      if (first_beat) begin
        flight_storing <= decide_allocate && !tag.beat_last;
        flight_busy    <= decide_allocate && !tag.beat_last;
      end else if (tag.beat_last) begin
        flight_storing <= 1'b0;
        flight_busy    <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid && decide_advance && first_beat) begin
      flight_position <= tag.index[2:0];
      flight_slot     <= allocate_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank write
  // ---------------------------------------------------------------------------

  assign write_request = decide_valid && decide_advance && (first_beat ? decide_allocate : flight_storing);
  assign write_slot    = first_beat ? allocate_slot : flight_slot;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(skid_push && (skid_count == 2'd2)))
        else $error("skid buffer overflow");
    end
  end

endmodule
