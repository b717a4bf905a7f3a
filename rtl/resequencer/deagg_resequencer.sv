// ============================================================================
// deagg_resequencer.sv : slot allocation, reorder windows and release
// ============================================================================

module deagg_resequencer
  import deagg_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  scan_enable,
  input  logic [RESEQ_SCAN_CHAINS-1:0]          scan_in,
  output logic [RESEQ_SCAN_CHAINS-1:0]          scan_out,

  // decoder completions
  input  logic                                  completion0_valid,
  output logic                                  completion0_ready,
  input  logic [DATA_W-1:0]                     completion0_data,
  input  logic [TAG_W-1:0]                      completion0_tag,
  input  logic                                  completion1_valid,
  output logic                                  completion1_ready,
  input  logic [DATA_W-1:0]                     completion1_data,
  input  logic [TAG_W-1:0]                      completion1_tag,
  input  logic                                  completion2_valid,
  output logic                                  completion2_ready,
  input  logic [DATA_W-1:0]                     completion2_data,
  input  logic [TAG_W-1:0]                      completion2_tag,
  input  logic                                  completion3_valid,
  output logic                                  completion3_ready,
  input  logic [DATA_W-1:0]                     completion3_data,
  input  logic [TAG_W-1:0]                      completion3_tag,

  // bank writes, one bus per bank
  output logic [NUM_BANKS-1:0]                  write_valid,
  output logic [NUM_BANKS*LOCAL_SLOT_W-1:0]     write_slot,
  output logic [NUM_BANKS*WORD_W-1:0]           write_word,
  output logic [NUM_BANKS*DATA_W-1:0]           write_data,
  output logic [NUM_BANKS*SIDEBAND_W-1:0]       write_sideband,

  // releases to the lane queues
  output logic [NUM_LANES-1:0]                  release_valid,
  output logic [NUM_LANES*RELEASE_W-1:0]        release_entry,
  input  logic [NUM_LANES-1:0]                  release_credit,

  // slots freed by the lanes
  input  logic [NUM_LANES-1:0]                  free_valid,
  input  logic [NUM_LANES*SLOT_W-1:0]           free_slot,

  // PSDU ends accepted at the egress ports
  input  logic [NUM_SLICES-1:0]                 done_valid,
  input  logic [NUM_SLICES*USER_W-1:0]          done_user,

  // discards and status for the register file
  output logic [NUM_PORTS-1:0]                  discard_valid,
  output logic [NUM_PORTS*REASON_W-1:0]         discard_reason,
  output logic [FREE_COUNT_W-1:0]               free_slot_count
);

  localparam int EMITTERS = NUM_LANES;
  localparam int RETURNS  = NUM_LANES + EMITTERS;

  // ===========================================================================
  // Reset and scan
  // ===========================================================================

  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  // chains are stitched in layout
  assign scan_out = '0;

  // ===========================================================================
  // Completion ports
  // ===========================================================================

  logic [NUM_PORTS-1:0]          completion_valid;
  logic [NUM_PORTS-1:0]          completion_ready;
  logic [DATA_W-1:0]             completion_data [NUM_PORTS];
  logic [TAG_W-1:0]              completion_tag [NUM_PORTS];

  assign completion_valid   = {completion3_valid, completion2_valid, completion1_valid, completion0_valid};
  assign completion_data[0] = completion0_data;
  assign completion_data[1] = completion1_data;
  assign completion_data[2] = completion2_data;
  assign completion_data[3] = completion3_data;
  assign completion_tag[0]  = completion0_tag;
  assign completion_tag[1]  = completion1_tag;
  assign completion_tag[2]  = completion2_tag;
  assign completion_tag[3]  = completion3_tag;
  assign completion0_ready  = completion_ready[0];
  assign completion1_ready  = completion_ready[1];
  assign completion2_ready  = completion_ready[2];
  assign completion3_ready  = completion_ready[3];

  logic [3*NUM_PORTS-1:0]        queued_first;
  logic [3*NUM_PORTS*USER_W-1:0] queued_user;
  logic [NUM_PORTS-1:0]          lookup_valid;
  logic [NUM_PORTS*TAG_W-1:0]    lookup_tag;
  logic [NUM_PORTS*NUM_USERS-1:0] lookup_select;
  logic [NUM_PORTS-1:0]          decide_valid;
  logic [NUM_PORTS*TAG_W-1:0]    decide_tag;
  logic [NUM_PORTS-1:0]          decide_first;
  logic [NUM_PORTS-1:0]          decide_load;
  logic [NUM_PORTS-1:0]          decide_advance;
  logic [NUM_PORTS-1:0]          decide_allocate;
  logic [NUM_PORTS-1:0]          decide_blocked;
  logic [NUM_PORTS-1:0]          decide_wanting;
  logic [NUM_PORTS-1:0]          flight_storing;
  logic [NUM_PORTS-1:0]          flight_busy;
  logic [NUM_PORTS*3-1:0]        flight_position;
  logic [NUM_PORTS*SLOT_W-1:0]   flight_slot;
  logic [NUM_PORTS-1:0]          candidate_valid;
  logic [NUM_PORTS*SLOT_W-1:0]   candidate_slot;
  logic [NUM_PORTS-1:0]          port_swapping;
  logic [NUM_PORTS-1:0]          port_write;
  logic [SLOT_W-1:0]             port_write_slot [NUM_PORTS];
  logic [DATA_W-1:0]             port_write_data [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    resequencer_port u_port (
      .clk              (core_clk),
      .reset            (reset),
      .completion_valid (completion_valid[p]),
      .completion_ready (completion_ready[p]),
      .completion_data  (completion_data[p]),
      .completion_tag   (completion_tag[p]),
      .queued_first     (queued_first[p*3 +: 3]),
      .queued_user      (queued_user[p*3*USER_W +: 3*USER_W]),
      .lookup_valid     (lookup_valid[p]),
      .lookup_tag       (lookup_tag[p*TAG_W +: TAG_W]),
      .lookup_select    (lookup_select[p*NUM_USERS +: NUM_USERS]),
      .decide_valid     (decide_valid[p]),
      .decide_tag       (decide_tag[p*TAG_W +: TAG_W]),
      .decide_first     (decide_first[p]),
      .decide_load      (decide_load[p]),
      .decide_advance   (decide_advance[p]),
      .decide_allocate  (decide_allocate[p]),
      .allocate_slot    (candidate_slot[p*SLOT_W +: SLOT_W]),
      .flight_storing   (flight_storing[p]),
      .flight_busy      (flight_busy[p]),
      .flight_position  (flight_position[p*3 +: 3]),
      .flight_slot      (flight_slot[p*SLOT_W +: SLOT_W]),
      .write_request    (port_write[p]),
      .write_slot       (port_write_slot[p]),
      .write_data       (port_write_data[p])
    );
  end

  // ===========================================================================
  // Slots
  // ===========================================================================

  logic [NUM_LANES-1:0]          lane_free_valid;
  logic [NUM_LANES*SLOT_W-1:0]   lane_free_slot;
  logic [RETURNS-1:0]            return_valid;
  logic [RETURNS*SLOT_W-1:0]     return_slot;
  logic [FREE_COUNT_W-1:0]       free_total;
  logic [4:0]                    returned_count;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      lane_free_valid <= '0;
    end else begin
      lane_free_valid <= free_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lane_free_slot <= free_slot;
  end

  resequencer_slot_pool #(
    .RETURNS (RETURNS)
  ) u_slot_pool (
    .clk             (core_clk),
    .reset           (reset),
    .port_allocate   (decide_allocate),
    .port_blocked    (decide_blocked),
    .port_wanting    (decide_wanting),
    .port_busy       (flight_busy),
    .port_swapping   (port_swapping),
    .candidate_valid (candidate_valid),
    .candidate_slot  (candidate_slot),
    .return_valid    (return_valid),
    .return_slot     (return_slot),
    .free_total      (free_total)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      free_slot_count <= FREE_COUNT_W'(NUM_SLOTS);
    end else begin
      free_slot_count <= free_total;
    end
  end

  // ===========================================================================
  // Reorder windows and release loop
  // ===========================================================================

  logic [EMITTERS-1:0]               emitter_ready;
  logic [EMITTERS-1:0]               emitter_busy;
  logic [EMITTERS-1:0]               job_valid;
  logic [EMITTERS*USER_W-1:0]        job_user;
  logic [EMITTERS*CONTEXT_W-1:0]     job_context;
  logic [EMITTERS*3-1:0]             job_start;
  logic [EMITTERS*(WINDOW+1)-1:0]    job_length;
  logic [EMITTERS*(WINDOW+1)-1:0]    job_run;
  logic [EMITTERS*2*WINDOW-1:0]      job_action;
  logic [EMITTERS-1:0]               job_drop;
  logic [EMITTERS*WINDOW-1:0]        job_direct;
  logic [EMITTERS*WINDOW*SLOT_W-1:0] job_slot;
  logic [EMITTERS*2*WINDOW-1:0]      job_copy;
  logic [EMITTERS-1:0]               join_valid;
  logic [EMITTERS*USER_W-1:0]        join_user;
  logic [EMITTERS*CONTEXT_W-1:0]     join_context;
  logic [EMITTERS*3-1:0]             join_next;
  logic [EMITTERS*WINDOW-1:0]        join_mask;
  logic [NUM_PORTS-1:0]              read_enable;
  logic [NUM_PORTS*USER_W-1:0]       read_address;
  logic [NUM_SLICES-1:0]             slice_ready;
  logic [NUM_SLICES*LANE_W-1:0]      slice_lane;
  logic [NUM_SLICES*CONTEXT_W-1:0]   slice_context;
  logic [NUM_SLICES*2-1:0]           slice_rank;
  logic [NUM_PORTS-1:0]              bind_commit;
  logic [NUM_PORTS*2-1:0]            bind_slice;
  logic [NUM_PORTS-1:0]              start_valid;
  logic [NUM_PORTS*USER_W-1:0]       start_user;
  logic [NUM_PORTS*WINDOW-1:0]       start_mask;
  logic                              unbind_valid;
  logic [USER_W-1:0]                 unbind_user;
  logic [NUM_USERS-1:0]              state_bound;
  logic [NUM_USERS*LANE_W-1:0]       state_lane;
  logic [NUM_USERS*CONTEXT_W-1:0]    state_context;
  logic [NUM_PORTS-1:0]              pending_valid;
  logic [NUM_PORTS*USER_W-1:0]       pending_user;

  resequencer_window u_window (
    .clk             (core_clk),
    .reset           (reset),
    .scan_enable     (scan_enable),
    .queued_first    (queued_first),
    .queued_user     (queued_user),
    .lookup_valid    (lookup_valid),
    .lookup_tag      (lookup_tag),
    .lookup_select   (lookup_select),
    .decide_valid    (decide_valid),
    .decide_tag      (decide_tag),
    .decide_first    (decide_first),
    .decide_load     (decide_load),
    .decide_advance  (decide_advance),
    .decide_allocate (decide_allocate),
    .decide_blocked  (decide_blocked),
    .decide_wanting  (decide_wanting),
    .flight_storing  (flight_storing),
    .flight_busy     (flight_busy),
    .flight_position (flight_position),
    .flight_slot     (flight_slot),
    .candidate_valid (candidate_valid),
    .candidate_slot  (candidate_slot),
    .port_swapping   (port_swapping),
    .returned_count  (returned_count),
    .emitter_ready   (emitter_ready),
    .job_valid       (job_valid),
    .job_user        (job_user),
    .job_context     (job_context),
    .job_start       (job_start),
    .job_length      (job_length),
    .job_run         (job_run),
    .job_action      (job_action),
    .job_drop        (job_drop),
    .job_direct      (job_direct),
    .job_slot        (job_slot),
    .job_copy        (job_copy),
    .join_valid      (join_valid),
    .join_user       (join_user),
    .join_context    (join_context),
    .join_next       (join_next),
    .join_mask       (join_mask),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .slice_ready     (slice_ready),
    .slice_lane      (slice_lane),
    .slice_context   (slice_context),
    .slice_rank      (slice_rank),
    .bind_commit     (bind_commit),
    .bind_slice      (bind_slice),
    .start_valid     (start_valid),
    .start_user      (start_user),
    .start_mask      (start_mask),
    .unbind_valid    (unbind_valid),
    .unbind_user     (unbind_user),
    .state_bound     (state_bound),
    .state_lane      (state_lane),
    .state_context   (state_context),
    .pending_valid   (pending_valid),
    .pending_user    (pending_user),
    .discard_valid   (discard_valid),
    .discard_reason  (discard_reason)
  );

  // ===========================================================================
  // Pointer copies
  // ===========================================================================

  // Copy p holds the slots of the codewords that port p stored, one byte per
  // window position of each user.
  logic [NUM_PORTS-1:0]        pointer_write;
  logic [USER_W-1:0]           pointer_write_address [NUM_PORTS];
  logic [SLOT_W-1:0]           pointer_write_slot [NUM_PORTS];
  logic [7:0]                  pointer_write_mask [NUM_PORTS];
  logic [NUM_PORTS*64-1:0]     pointer_read;
  logic [NUM_PORTS*64-1:0]     pointer_data;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      pointer_write <= '0;
    end else begin
      pointer_write <= decide_allocate;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      pointer_write_address[p] <= decide_tag[p*TAG_W +: USER_W];
      pointer_write_slot[p]    <= candidate_slot[p*SLOT_W +: SLOT_W];
      pointer_write_mask[p]    <= 8'(1) << decide_tag[p*TAG_W + USER_W +: 3];
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_pointer
    pointer_memory u_pointer_memory (
      .clk             (core_clk),
      .write_enable    (pointer_write[p]),
      .write_address   (pointer_write_address[p]),
      .write_data      ({WINDOW{pointer_write_slot[p]}}),
      .write_byte_mask (pointer_write_mask[p]),
      .read_enable     (read_enable[p]),
      .read_address    (read_address[p*USER_W +: USER_W]),
      .read_data       (pointer_read[p*64 +: 64])
    );
  end

  // The read data are registered beside the macros before they fan out to
  // the emitters, because the macros drive the long wires to them weakly.
  always_ff @(posedge core_clk) begin
    pointer_data <= pointer_read;
  end

  // ===========================================================================
  // Emitters
  // ===========================================================================

  logic [EMITTERS-1:0]             item_valid;
  logic [EMITTERS-1:0]             item_lost;
  logic [EMITTERS-1:0]             item_free;
  logic [EMITTERS-1:0]             drop_valid;
  logic [EMITTERS*SLOT_W-1:0]      drop_slot;
  logic [EMITTERS*SLOT_W-1:0]      item_slot;
  logic [EMITTERS*USER_W-1:0]      item_user;
  logic [EMITTERS*CONTEXT_W-1:0]   item_context;
  logic [EMITTERS-1:0]             item_accept;

  for (genvar t = 0; t < EMITTERS; t++) begin : g_emitter
    resequencer_emitter u_emitter (
      .clk          (core_clk),
      .reset        (reset),
      .job_load     (job_valid[t]),
      .job_user     (job_user[t*USER_W +: USER_W]),
      .job_context  (job_context[t*CONTEXT_W +: CONTEXT_W]),
      .job_start    (job_start[t*3 +: 3]),
      .job_length   (job_length[t*(WINDOW+1) +: WINDOW+1]),
      .job_run      (job_run[t*(WINDOW+1) +: WINDOW+1]),
      .job_action   (job_action[t*2*WINDOW +: 2*WINDOW]),
      .job_drop     (job_drop[t]),
      .job_direct   (job_direct[t*WINDOW +: WINDOW]),
      .job_slot     (job_slot[t*WINDOW*SLOT_W +: WINDOW*SLOT_W]),
      .job_copy     (job_copy[t*2*WINDOW +: 2*WINDOW]),
      .ready        (emitter_ready[t]),
      .busy         (emitter_busy[t]),
      .join_valid   (join_valid[t]),
      .join_user    (join_user[t*USER_W +: USER_W]),
      .join_context (join_context[t*CONTEXT_W +: CONTEXT_W]),
      .join_next    (join_next[t*3 +: 3]),
      .join_mask    (join_mask[t*WINDOW +: WINDOW]),
      .pointer_data (pointer_data),
      .item_valid   (item_valid[t]),
      .item_lost    (item_lost[t]),
      .item_free    (item_free[t]),
      .item_slot    (item_slot[t*SLOT_W +: SLOT_W]),
      .item_user    (item_user[t*USER_W +: USER_W]),
      .item_context (item_context[t*CONTEXT_W +: CONTEXT_W]),
      .item_accept  (item_accept[t])
    );
  end

  // Dropped slots go back to the pool a cycle later, because a slot from a
  // pointer copy passes the emitter's selection late in its cycle.
  logic [EMITTERS-1:0]        dropped_valid;
  logic [EMITTERS*SLOT_W-1:0] dropped_slot;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      dropped_valid <= '0;
    end else begin
      dropped_valid <= drop_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    dropped_slot <= drop_slot;
  end

  always_comb begin
    return_valid = {dropped_valid, lane_free_valid};
    return_slot  = {dropped_slot, lane_free_slot};
    returned_count = 5'd0;
    for (int i = 0; i < RETURNS; i++) begin
      returned_count = returned_count + 5'(return_valid[i]);
    end
  end

  // ===========================================================================
  // Lane lists and sender
  // ===========================================================================

  logic [NUM_BANKS-1:0]           note_valid;
  logic [NUM_BANKS*USER_W-1:0]    note_user;
  logic [NUM_BANKS-1:0]           note_last;
  logic [NUM_LANES-1:0]           list_idle;
  logic [NUM_LANES-1:0]           lane_idle;
  logic [NUM_BANKS-1:0]           write_last;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      sideband_t sideband;
      sideband                        = sideband_t'(write_sideband[b*SIDEBAND_W +: SIDEBAND_W]);
      note_valid[b]                   = write_valid[b] && write_last[b];
      note_user[b*USER_W +: USER_W]   = sideband.user;
      note_last[b]                    = sideband.psdu_last;
    end
  end

  resequencer_lane_lists u_lane_lists (
    .clk            (core_clk),
    .reset          (reset),
    .scan_enable    (scan_enable),
    .item_valid     (item_valid),
    .item_lost      (item_lost),
    .item_free      (item_free),
    .item_slot      (item_slot),
    .item_user      (item_user),
    .item_context   (item_context),
    .item_accept    (item_accept),
    .drop_valid     (drop_valid),
    .drop_slot      (drop_slot),
    .note_valid     (note_valid),
    .note_slot      (write_slot),
    .note_user      (note_user),
    .note_beats     (write_word),
    .note_last      (note_last),
    .state_context  (state_context),
    .release_valid  (release_valid),
    .release_entry  (release_entry),
    .release_credit (release_credit),
    .lane_idle      (list_idle)
  );

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_idle[l] = list_idle[l] && !emitter_busy[l];
    end
  end

  // ===========================================================================
  // Lane binding
  // ===========================================================================

  logic [NUM_SLICES-1:0]          psdu_done_valid;
  logic [NUM_SLICES*USER_W-1:0]   psdu_done_user;
  logic [3*NUM_PORTS-1:0]         stage_valid;
  logic [3*NUM_PORTS*USER_W-1:0]  stage_user;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      psdu_done_valid <= '0;
    end else begin
      psdu_done_valid <= done_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    psdu_done_user <= done_user;
  end

  always_comb begin
    stage_valid = {pending_valid, decide_valid, lookup_valid};
    for (int p = 0; p < NUM_PORTS; p++) begin
      stage_user[p*USER_W +: USER_W]               = lookup_tag[p*TAG_W +: USER_W];
      stage_user[(NUM_PORTS+p)*USER_W +: USER_W]   = decide_tag[p*TAG_W +: USER_W];
      stage_user[(2*NUM_PORTS+p)*USER_W +: USER_W] = pending_user[p*USER_W +: USER_W];
    end
  end

  resequencer_binding u_binding (
    .clk           (core_clk),
    .reset         (reset),
    .slice_ready   (slice_ready),
    .slice_lane    (slice_lane),
    .slice_context (slice_context),
    .slice_rank    (slice_rank),
    .bind_commit   (bind_commit),
    .bind_slice    (bind_slice),
    .start_valid   (start_valid),
    .start_user    (start_user),
    .start_mask    (start_mask),
    .done_valid    (psdu_done_valid),
    .done_user     (psdu_done_user),
    .state_bound   (state_bound),
    .state_lane    (state_lane),
    .state_context (state_context),
    .lane_idle     (lane_idle),
    .stage_valid   (stage_valid),
    .stage_user    (stage_user),
    .unbind_valid  (unbind_valid),
    .unbind_user   (unbind_user)
  );

  // ===========================================================================
  // Bank write buses
  // ===========================================================================

  // Ports in flight hold distinct banks, so at most one port drives a bus.
  // The data and fields follow the port that may write the bank, which is
  // known early, and only the valid bit waits for the decision.
  logic [NUM_PORTS-1:0] may_write [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        may_write[b][p] = decide_valid[p] &&
                          ((decide_first[p] && (candidate_slot[p*SLOT_W + LOCAL_SLOT_W +: BANK_W] == BANK_W'(b))) ||
                           (!decide_first[p] && flight_busy[p] && (flight_slot[p*SLOT_W + LOCAL_SLOT_W +: BANK_W] == BANK_W'(b))));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert ($onehot0(may_write[b] & port_write))
          else $error("two ports write bank %0d", b);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        write_valid[b] <= |(may_write[b] & port_write);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [DATA_W-1:0]       data;
      logic [LOCAL_SLOT_W-1:0] slot;
      logic [WORD_W-1:0]       word;
      logic                    last;
      sideband_t               sideband;
      data     = '0;
      slot     = '0;
      word     = '0;
      last     = 1'b0;
      sideband = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (may_write[b][p]) begin
          tag_t tag;
          tag                    = tag_t'(decide_tag[p*TAG_W +: TAG_W]);
          data                   = data | port_write_data[p];
          slot                   = slot | port_write_slot[p][LOCAL_SLOT_W-1:0];
          word                   = word | tag.beat;
          last                   = last | tag.beat_last;
          sideband.valid_bits_m1 = sideband.valid_bits_m1 | tag.valid_bits_m1;
          sideband.psdu_last     = sideband.psdu_last | tag.psdu_last;
          sideband.psdu_first    = sideband.psdu_first | tag.psdu_first;
          sideband.format_eht    = sideband.format_eht | tag.format_eht;
          sideband.user          = sideband.user | tag.user;
        end
      end
      write_data[b*DATA_W +: DATA_W]             <= data;
      write_slot[b*LOCAL_SLOT_W +: LOCAL_SLOT_W] <= slot;
      write_word[b*WORD_W +: WORD_W]             <= word;
      write_last[b]                              <= last;
      write_sideband[b*SIDEBAND_W +: SIDEBAND_W] <= sideband;
    end
  end

endmodule
