// Event controller

module event_controller
  import csc_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic lane_ready,
  input  logic lane_keep,
  input  logic link_open,
  output logic lane_open,
  input  logic clk_smp,
  input  logic rst_smp_n,
  input  logic smp_open,
  input  logic smp_steady,
  input  logic rst_pointer_n,
  input  logic pointer_keep,
  input  logic lane_start,
  output logic lane_taken,
  input  logic [TRIGGER_BITS-1:0] ttc_trigger_number,
  input  logic [BUNCH_BITS-1:0] ttc_bunch_tag,
  output logic ttc_busy,
  input  logic [LAYERS-1:0] lane_pending,
  input  logic [LAYERS-1:0] start_pending,
  output logic start_grant,
  output logic [SLOT_BITS-1:0] start_slot,
  output logic start_drop,
  input  logic [LAYERS-1:0] event_written,
  input  logic [LAYERS-1:0] event_cut,
  input  logic [LAYERS-1:0] clusters_ready,
  input  logic [LAYERS-1:0] cluster_overflow,
  input  logic [LAYERS-1:0] pedestal_pending,
  output logic [LAYERS-1:0] layer_enable,
  output logic linker_enable,
  output logic readout_enable,
  output logic link_start,
  output logic [SLOT_BITS-1:0] link_slot,
  input  logic segments_valid,
  input  logic [SLOT_BITS-1:0] segments_slot,
  input  logic [2:0] segments_count,
  input  segment_t [SEGMENTS-1:0] segments,
  output logic pack_valid,
  output logic [SLOT_BITS-1:0] pack_slot,
  output logic [TRIGGER_BITS-1:0] pack_trigger,
  output logic [BUNCH_BITS-1:0] pack_bunch,
  output logic pack_cut,
  output logic pack_overflow,
  output logic [ASSOCIATION_BITS-1:0] pack_association,
  output logic [2:0] pack_segment_count,
  output segment_t [SEGMENTS-1:0] pack_segments,
  input  logic pack_done,
  input  logic [EVENT_COUNT_BITS-1:0] events_sent,
  input  logic dropped_clear,
  output logic [31:0] dropped,
  output logic [31:0] events,
  output logic [SLOTS-1:0] slots_used,
  output logic [2:0] slots_free
);

  localparam int RECORD_BITS = TRIGGER_BITS + BUNCH_BITS;
  localparam int RECORD_POINTER_BITS = 4;

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    LINKING,
    READY,
    PACKING,
    PACKED
  } slot_state_t;

  function automatic logic [RECORD_POINTER_BITS-1:0] to_gray(input logic [RECORD_POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [RECORD_POINTER_BITS-1:0] from_gray(input logic [RECORD_POINTER_BITS-1:0] value);
    logic [RECORD_POINTER_BITS-1:0] binary;
    binary[RECORD_POINTER_BITS-1] = value[RECORD_POINTER_BITS-1];
    for (int i = RECORD_POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ value[i];
    end
    return binary;
  endfunction

  // Accept starts once the core has shown the crossing open
  // After any reset the lanes take a start only from the cycle in which ttc_busy falls, because the core
  // opens the lane crossing only after it has drained the records of the reset. The busy level counts only
  // once the far side is steady, since it must have been sampled after the core saw the reset.
  logic busy_core;
  logic busy_smp;
  logic accepting;

  sync_cell #(
    .RESET_VALUE(1'b1)
  ) u_busy_sync (
    .clk(clk_smp),
    .rst_n(rst_smp_n),
    .d(busy_core),
    .q(busy_smp)
  );

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      accepting <= 1'b0;
    end else if (!smp_steady) begin
      accepting <= 1'b0;
    end else if (!busy_smp) begin
      accepting <= 1'b1;
    end
  end

  assign ttc_busy = busy_smp || !smp_open || !smp_steady;
  assign lane_taken = lane_start && smp_steady && (accepting || !busy_smp);

  // Take the trigger number and bunch tag with lane_start
  // A record waits until its start is granted, which can take four clk_smp cycles from idle, and a start may
  // come in every cycle until ttc_busy is seen, so the queue holds eight records.
  // The entry is written on every start, taken or not, so that a pointer step never publishes an old record.
  // The pointer is held only in Gray code: an rst_smp_n during a step can then only leave it old or new.
  logic [7:0][RECORD_BITS-1:0] record_entry;
  logic [RECORD_POINTER_BITS-1:0] record_write;
  logic [RECORD_POINTER_BITS-1:0] record_write_gray;

  assign record_write = from_gray(record_write_gray);

  always_ff @(posedge clk_smp) begin
    if (lane_start) begin
      record_entry[record_write[2:0]] <= {ttc_trigger_number, ttc_bunch_tag};
    end
  end

  always_ff @(posedge clk_smp or negedge rst_pointer_n) begin
    if (!rst_pointer_n) begin
      record_write_gray <= '0;
    end else if (!pointer_keep) begin
      record_write_gray <= '0;
    end else if (lane_taken) begin
      record_write_gray <= to_gray(record_write + 1'b1);
    end
  end

  logic [RECORD_POINTER_BITS-1:0] record_write_core;
  logic [RECORD_POINTER_BITS-1:0] record_read;
  logic record_available;
  logic [RECORD_BITS-1:0] record;

  for (genvar i = 0; i < RECORD_POINTER_BITS; i++) begin : g_record_sync
    sync_cell u_record_sync (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .d(record_write_gray[i]),
      .q(record_write_core[i])
    );
  end

  assign record_available = record_write_core != to_gray(record_read);
  assign record = record_entry[record_read[2:0]];

  // Slot table
  slot_state_t [SLOTS-1:0] state;
  logic [SLOTS-1:0][LAYERS-1:0] ended;
  logic [SLOTS-1:0] slot_cut;
  logic [SLOTS-1:0][TRIGGER_BITS-1:0] slot_trigger;
  logic [SLOTS-1:0][BUNCH_BITS-1:0] slot_bunch;
  logic [SLOTS-1:0] slot_overflow;
  logic [SLOTS-1:0][ASSOCIATION_BITS-1:0] slot_association;
  logic [SLOTS-1:0][2:0] slot_segment_count;
  logic [SLOTS-1:0][SEGMENTS-1:0][$bits(segment_t)-1:0] slot_segments;
  logic [SLOT_BITS-1:0] allocate_index;
  logic [SLOT_BITS-1:0] oldest_index;
  logic [SLOT_BITS-1:0] pack_index;

  // Drain the records of a far reset
  // After an rst_smp_n every record still queued becomes a cut event or a counted drop. The crossing stays
  // closed until the queue is empty, so that no later start meets a record of the reset, and opens in the
  // cycle in which it is.
  logic lane_drain;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_drain <= 1'b0;
    end else if (!lane_keep) begin
      lane_drain <= 1'b0;
    end else if (!lane_ready) begin
      lane_drain <= 1'b1;
    end else if (!record_available) begin
      lane_drain <= 1'b0;
    end
  end

  assign lane_open = lane_ready && !(lane_drain && record_available);

  // Summarize the slots
  logic [SLOTS-1:0] filling;
  logic [SLOTS-1:0] started;
  logic [SLOTS-1:0] linking;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] packing;
  logic [2:0] free_count;

  always_comb begin
    free_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      filling[s] = state[s] == FILLING;
      started[s] = state[s] == FILLING && ended[s] != '0;
      linking[s] = state[s] == LINKING;
      ready[s] = state[s] == READY;
      packing[s] = state[s] == PACKING;
      free_count = free_count + 3'(state[s] == FREE);
      slots_used[s] = state[s] != FREE;
    end
  end

  assign slots_free = free_count;

  // Find the slot that each layer reports on
  // Slots are taken and freed in ring order, so the first filling slot from the oldest one is the event that
  // the layer is still writing.
  logic [LAYERS-1:0][SLOT_BITS-1:0] target;
  logic [LAYERS-1:0] target_found;

  logic [SLOTS-1:0][LAYERS-1:0] ended_now;
  logic [SLOTS-1:0] cut_now;

  always_comb begin
    logic [SLOT_BITS-1:0] index;
    logic [LAYERS-1:0] slot_ended;
    logic [LAYERS-1:0] layer_ends;
    for (int l = 0; l < LAYERS; l++) begin
      target[l] = '0;
      target_found[l] = 1'b0;
      for (int k = SLOTS - 1; k >= 0; k--) begin
        index = oldest_index + SLOT_BITS'(k);
        slot_ended = ended[index];
        if (state[index] == FILLING && !slot_ended[l]) begin
          target[l] = index;
          target_found[l] = 1'b1;
        end
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < LAYERS; l++) begin
        layer_ends[l] = (event_written[l] || event_cut[l]) && target_found[l] && target[l] == SLOT_BITS'(s);
      end
      ended_now[s] = layer_ends;
      cut_now[s] = |(event_cut & target_found & layer_ends);
    end
  end

  // Find the oldest slot waiting for the linker
  logic [SLOT_BITS-1:0] link_candidate;
  logic link_candidate_found;

  always_comb begin
    logic [SLOT_BITS-1:0] index;
    link_candidate = '0;
    link_candidate_found = 1'b0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      index = oldest_index + SLOT_BITS'(k);
      if (state[index] == LINKING) begin
        link_candidate = index;
        link_candidate_found = 1'b1;
      end
    end
  end

  // Start handshake with the six regions
  logic grant_now;
  logic slot_available;

  assign slot_available = state[allocate_index] == FREE;
  assign grant_now = record_available && (lane_open ? &start_pending && !start_grant : lane_drain);

  // Discard the records while the core recovers from its own reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_grant <= 1'b0;
      start_slot <= '0;
      start_drop <= 1'b0;
      record_read <= '0;
    end else if (!lane_keep) begin
      start_grant <= 1'b0;
      start_slot <= '0;
      start_drop <= 1'b0;
      record_read <= from_gray(record_write_core);
    end else begin
      start_grant <= grant_now && lane_open;
      if (grant_now) begin
        start_slot <= allocate_index;
        start_drop <= !slot_available;
        record_read <= record_read + 1'b1;
      end
    end
  end

  // Link and pack handshakes
  logic link_now;
  logic link_busy;
  logic offer_now;
  logic free_now;
  logic [EVENT_COUNT_BITS-1:0] events_taken;

  assign link_now = link_candidate_found && &clusters_ready && !link_busy && !link_start && linker_enable;
  assign offer_now = state[pack_index] == READY && !pack_valid && readout_enable && link_open;
  assign free_now = events_sent != events_taken;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      link_start <= 1'b0;
      link_slot <= '0;
      link_busy <= 1'b0;
    end else begin
      link_start <= link_now;
      if (link_now) begin
        link_slot <= link_candidate;
        link_busy <= 1'b1;
      end else if (segments_valid) begin
        link_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      events_taken <= '0;
    end else if (!link_open) begin
      events_taken <= '0;
    end else if (free_now) begin
      events_taken <= events_taken + 1'b1;
    end
  end

  // Measure road association from the last layer write
  logic [ASSOCIATION_BITS-1:0] association;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      association <= '1;
    end else if (|event_written) begin
      association <= ASSOCIATION_BITS'(1);
    end else if (association != '1) begin
      association <= association + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (segments_valid && state[segments_slot] == LINKING) begin
      assert (association <= ASSOCIATION_BITS'(ASSOCIATION_LIMIT))
        else $error("event_controller: road association took %0d cycles", association);
    end
  end

  // Update the slot table
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= {SLOTS{FREE}};
      ended <= '0;
      slot_cut <= '0;
      slot_overflow <= '0;
      slot_association <= '0;
      slot_segment_count <= '0;
      allocate_index <= '0;
      oldest_index <= '0;
      pack_index <= '0;
      pack_valid <= 1'b0;
    end else begin
      // Allocate in ring order
      if (grant_now && slot_available) begin
        state[allocate_index] <= FILLING;
        ended[allocate_index] <= '0;
        slot_cut[allocate_index] <= 1'b0;
        slot_overflow[allocate_index] <= 1'b0;
        slot_association[allocate_index] <= '0;
        slot_segment_count[allocate_index] <= '0;
        allocate_index <= allocate_index + 1'b1;
      end

      // Collect the end of the event on every layer
      for (int s = 0; s < SLOTS; s++) begin
        if (state[s] == FILLING) begin
          ended[s] <= ended[s] | ended_now[s];
          if (cut_now[s]) begin
            slot_cut[s] <= 1'b1;
          end
        end
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (state[s] == FILLING && !lane_open) begin
          state[s] <= READY;
          slot_cut[s] <= 1'b1;
        end else if (state[s] == FILLING && &ended[s]) begin
          state[s] <= slot_cut[s] ? READY : LINKING;
        end
      end

      // Store the segment list
      if (link_now) begin
        slot_overflow[link_candidate] <= |cluster_overflow;
      end
      if (segments_valid && state[segments_slot] == LINKING) begin
        state[segments_slot] <= READY;
        slot_association[segments_slot] <= association;
        slot_segment_count[segments_slot] <= segments_count;
      end

      // Offer slots to the packer in event order
      if (!link_open) begin
        pack_valid <= 1'b0;
        pack_index <= oldest_index;
        for (int s = 0; s < SLOTS; s++) begin
          if (state[s] == PACKING || state[s] == PACKED) begin
            state[s] <= READY;
          end
        end
      end else if (pack_done && pack_valid) begin
        pack_valid <= 1'b0;
        state[pack_index] <= PACKED;
        pack_index <= pack_index + 1'b1;
      end else if (offer_now) begin
        pack_valid <= 1'b1;
        state[pack_index] <= PACKING;
      end

      // Free the oldest slot once its trailer has left the link
      if (free_now && link_open) begin
        state[oldest_index] <= FREE;
        oldest_index <= oldest_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (free_now && link_open) begin
      assert (state[oldest_index] == PACKED)
        else $error("event_controller: link acknowledged slot %0d before it was packed", oldest_index);
    end
  end

  always_ff @(posedge clk_core) begin
    if (grant_now && slot_available) begin
      slot_trigger[allocate_index] <= record[RECORD_BITS-1:BUNCH_BITS];
      slot_bunch[allocate_index] <= record[BUNCH_BITS-1:0];
    end
    if (segments_valid && state[segments_slot] == LINKING) begin
      slot_segments[segments_slot] <= segments;
    end
  end

  // Present the record of the slot being packed
  assign pack_slot = pack_index;
  assign pack_trigger = slot_trigger[pack_index];
  assign pack_bunch = slot_bunch[pack_index];
  assign pack_cut = slot_cut[pack_index];
  assign pack_overflow = slot_overflow[pack_index];
  assign pack_association = slot_association[pack_index];
  assign pack_segment_count = slot_segment_count[pack_index];
  assign pack_segments = slot_segments[pack_index];

  // Gate enables and busy
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      layer_enable <= '0;
      linker_enable <= 1'b0;
      readout_enable <= 1'b0;
    end else begin
      for (int l = 0; l < LAYERS; l++) begin
        layer_enable[l] <= lane_pending[l] || |filling || |linking || |packing || pedestal_pending[l] || !lane_open;
      end
      linker_enable <= |started || |linking || link_busy;
      readout_enable <= |ready || |packing || !link_open;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy_core <= 1'b1;
    end else begin
      busy_core <= !lane_open || free_count < 3'd2;
    end
  end

  // Count dropped and sent events
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dropped <= '0;
      events <= '0;
    end else begin
      if (dropped_clear) begin
        dropped <= '0;
      end else if (grant_now && !slot_available && dropped != '1) begin
        dropped <= dropped + 1'b1;
      end
      if (free_now && link_open) begin
        events <= events + 1'b1;
      end
    end
  end

endmodule
