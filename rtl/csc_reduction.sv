// CSC reduction engine

module csc_reduction
  import csc_pkg::*;
(
  input  logic [LAYERS*SAMPLE_BITS-1:0] lane_data,
  input  logic [LAYERS-1:0] lane_valid,
  input  logic lane_start,
  input  logic [TRIGGER_BITS-1:0] ttc_trigger_number,
  input  logic [BUNCH_BITS-1:0] ttc_bunch_tag,
  output logic ttc_busy,
  output logic [31:0] link_data,
  output logic link_valid,
  input  logic link_ready,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,
  input  logic clk_core,
  input  logic clk_smp,
  input  logic clk_lnk,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_smp_n,
  input  logic rst_lnk_n,
  input  logic rst_ring_n,
  input  logic test_mode,
  input  logic scan_en,
  // Scan chains are stitched by the flow, which connects these ports
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  assign scan_out = '0;

  // Test clocks
  logic clk_smp_tree;
  logic clk_lnk_tree;
  logic clk_ring_tree;

  clock_mux u_mux_smp (
    .functional_clk(clk_smp),
    .test_clk(clk_core),
    .test_mode(test_mode),
    .clk(clk_smp_tree)
  );

  clock_mux u_mux_lnk (
    .functional_clk(clk_lnk),
    .test_clk(clk_core),
    .test_mode(test_mode),
    .clk(clk_lnk_tree)
  );

  clock_mux u_mux_ring (
    .functional_clk(clk_ring),
    .test_clk(clk_core),
    .test_mode(test_mode),
    .clk(clk_ring_tree)
  );

  // Local resets
  logic rst_core_local_n;
  logic rst_smp_local_n;
  logic rst_lnk_local_n;
  logic rst_ring_local_n;

  reset_sync u_reset_core (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_local_n)
  );

  reset_sync u_reset_smp (
    .clk(clk_smp_tree),
    .rst_n(rst_smp_n),
    .test_mode(test_mode),
    .rst_out_n(rst_smp_local_n)
  );

  reset_sync u_reset_lnk (
    .clk(clk_lnk_tree),
    .rst_n(rst_lnk_n),
    .test_mode(test_mode),
    .rst_out_n(rst_lnk_local_n)
  );

  reset_sync u_reset_ring (
    .clk(clk_ring_tree),
    .rst_n(rst_ring_n),
    .test_mode(test_mode),
    .rst_out_n(rst_ring_local_n)
  );

  // Crossing resets
  // Every crossing joins the core to one far domain. A core reset clears the core's request flop, which holds
  // the far side's crossing state clear until the core has seen it there, so even a short core reset reaches
  // the slow ring clock. The far side's own reset reaches the core through the returned level.
  // Both sides clear their crossing state synchronously on these levels, and only the own domain's reset acts
  // asynchronously, so that every path from a crossing level into another domain's register is a timed path.
  localparam int CROSSINGS = 3;
  localparam int LANE = 0;
  localparam int LINK = 1;
  localparam int REGISTER = 2;

  logic [CROSSINGS-1:0] far_clk;
  logic [CROSSINGS-1:0] far_local_n;
  logic [CROSSINGS-1:0] keep_seen;
  logic [CROSSINGS-1:0] far_open;
  logic [CROSSINGS-1:0] far_steady;
  logic [CROSSINGS-1:0] core_ready;

  assign far_clk = {clk_ring_tree, clk_lnk_tree, clk_smp_tree};
  assign far_local_n = {rst_ring_local_n, rst_lnk_local_n, rst_smp_local_n};

  for (genvar x = 0; x < CROSSINGS; x++) begin : g_crossing
    logic core_request_n;
    logic request_far;
    logic [5:0] far_settle;
    logic far_seen;

    // Return the request only once both far synchronizers have dropped it
    // The far side clears its state at the far edge after its synchronizer output falls, and the new request
    // cannot reach that output before the edge after that, so every far register sees the request low once.
    always_ff @(posedge clk_core or negedge rst_core_local_n) begin
      if (!rst_core_local_n) begin
        core_request_n <= 1'b0;
      end else if (!far_seen && !keep_seen[x]) begin
        core_request_n <= 1'b1;
      end
    end

    sync_cell u_sync_far (
      .clk(far_clk[x]),
      .rst_n(far_local_n[x]),
      .d(core_request_n),
      .q(request_far)
    );

    assign far_open[x] = request_far || test_mode;

    // Wait six far edges after the far domain's own reset before opening towards the far domain
    // After a short far reset the far side can release before the core has closed its side, which clears its
    // pointers and busy level one clk_core cycle after it sees the reset. The request returns two edges after
    // the release, and four more cover that. A core reset needs no wait, since it clears the core side first.
    always_ff @(posedge far_clk[x] or negedge far_local_n[x]) begin
      if (!far_local_n[x]) begin
        far_settle <= '0;
      end else begin
        far_settle <= {far_settle[4:0], 1'b1};
      end
    end

    assign far_steady[x] = (request_far && far_settle[5]) || test_mode;

    sync_cell #(
      .RESET_VALUE(1'b1)
    ) u_sync_core (
      .clk(clk_core),
      .rst_n(rst_core_local_n),
      .d(request_far),
      .q(far_seen)
    );

    assign core_ready[x] = (core_request_n && far_seen && keep_seen[x]) || test_mode;
  end

  // Keep the lane write pointers through rst_smp_n
  // Starts that the lanes took before an rst_smp_n must still reach the core, so the trigger record queue and
  // the lane FIFOs clear their write pointers only on the core's request. In functional mode these registers
  // have no asynchronous reset, and the core's request reaches them within two clk_smp edges during any reset.
  // The core opens the lane crossing only once it has seen this synchronizer take the request too.
  logic lane_hold;
  logic rst_lane_pointer_n;

  assign rst_lane_pointer_n = rst_smp_local_n || !test_mode;

  sync_cell u_sync_lane_hold (
    .clk(clk_smp_tree),
    .rst_n(rst_lane_pointer_n),
    .d(g_crossing[LANE].core_request_n),
    .q(lane_hold)
  );

  sync_cell #(
    .RESET_VALUE(1'b1)
  ) u_sync_lane_keep (
    .clk(clk_core),
    .rst_n(rst_core_local_n),
    .d(lane_hold),
    .q(keep_seen[LANE])
  );

  // Take the link and register crossings' own returned request in its place
  assign keep_seen[LINK] = g_crossing[LINK].far_seen;
  assign keep_seen[REGISTER] = g_crossing[REGISTER].far_seen;

  logic pointer_keep;

  assign pointer_keep = lane_hold || test_mode;

  // Tell a core reset's recovery from a far reset
  // The lane crossing drains the trigger records of a far reset as cut events, but discards them while the
  // core recovers from its own reset, until its request has been released for four cycles. The far side
  // clears its pointers one clk_smp edge after the core can see the pointer synchronizer drop the request, and
  // four cycles cover that through the pointer synchronizers.
  logic [3:0] lane_request_settle;
  logic lane_keep;

  always_ff @(posedge clk_core or negedge rst_core_local_n) begin
    if (!rst_core_local_n) begin
      lane_request_settle <= '0;
    end else begin
      lane_request_settle <= {lane_request_settle[2:0], g_crossing[LANE].core_request_n};
    end
  end

  assign lane_keep = (g_crossing[LANE].core_request_n && &lane_request_settle) || test_mode;

  // Signals between the units
  logic [LAYERS-1:0] layer_enable;
  logic linker_enable;
  logic readout_enable;
  logic clk_linker;
  logic clk_readout;

  logic lane_taken;
  logic lane_open;
  logic [LAYERS-1:0] lane_pending;
  logic [LAYERS-1:0] start_pending;
  logic start_grant;
  logic [SLOT_BITS-1:0] start_slot;
  logic start_drop;
  logic [LAYERS-1:0] event_written;
  logic [LAYERS-1:0] event_cut;
  logic [LAYERS-1:0] clusters_ready;
  logic clusters_taken;
  logic [LAYERS-1:0][2:0] cluster_count;
  logic [LAYERS-1:0][CLUSTERS-1:0][HALF_STRIP_BITS-1:0] cluster_h;
  logic [LAYERS-1:0] cluster_overflow;

  logic [ROADS-1:0][SLOPE_BITS-1:0] slope;
  logic [WINDOW_BITS-1:0] window;
  logic [2:0] min_layers;
  logic [LAYERS-1:0][THRESHOLD_BITS-1:0] threshold;
  logic [LAYERS-1:0] pedestal_pending;
  logic [LAYERS-1:0] pedestal_write;
  logic [STRIP_BITS-1:0] pedestal_strip;
  logic [PEDESTAL_BITS-1:0] pedestal_data;
  logic [STRIP_BITS-1:0] pedestal_read_strip;
  logic [LAYERS-1:0][PEDESTAL_BITS-1:0] pedestal_read_data;

  logic [LAYERS-1:0] port_free;
  logic [LAYERS-1:0] read_valid;
  logic [LAYERS-1:0][LAYER_ADDRESS_BITS-1:0] read_address;
  logic [LAYERS-1:0][31:0] read_data;
  logic [LAYERS-1:0] read_data_valid;

  logic link_start;
  logic [SLOT_BITS-1:0] link_slot;
  logic segments_valid;
  logic [SLOT_BITS-1:0] segments_slot;
  logic [2:0] segments_count;
  segment_t [SEGMENTS-1:0] segments;

  logic pack_valid;
  logic [SLOT_BITS-1:0] pack_slot;
  logic [TRIGGER_BITS-1:0] pack_trigger;
  logic [BUNCH_BITS-1:0] pack_bunch;
  logic pack_cut;
  logic pack_overflow;
  logic [ASSOCIATION_BITS-1:0] pack_association;
  logic [2:0] pack_segment_count;
  segment_t [SEGMENTS-1:0] pack_segments;
  logic pack_done;

  logic fifo_write;
  logic [FIFO_ADDRESS_BITS-1:0] fifo_offset;
  logic [31:0] fifo_data;
  logic fifo_commit;
  logic [WORD_COUNT_BITS-1:0] fifo_commit_words;
  logic [FIFO_ADDRESS_BITS:0] fifo_room;
  logic [EVENT_COUNT_BITS-1:0] events_sent;

  logic request;
  logic request_write;
  logic [15:0] request_address;
  logic [WRITE_DATA_BITS-1:0] request_data;
  logic answer;
  logic [31:0] answer_data;
  logic answer_bad_address;
  logic [SLOTS-1:0] slots_used;
  logic [2:0] slots_free;
  logic [31:0] dropped;
  logic [31:0] events;
  logic dropped_clear;

  // Layer regions
  for (genvar l = 0; l < LAYERS; l++) begin : u_layer
    layer_region #(
      .LAYER(l)
    ) u_region (
      .clk_smp(clk_smp_tree),
      .clk_core(clk_core),
      .rst_smp_n(rst_smp_local_n),
      .smp_open(far_steady[LANE]),
      .rst_pointer_n(rst_lane_pointer_n),
      .pointer_keep(pointer_keep),
      .rst_core_n(rst_core_local_n),
      .lane_open(lane_open),
      .scan_en(scan_en),
      .lane_data(lane_data[SAMPLE_BITS*l +: SAMPLE_BITS]),
      .lane_valid(lane_valid[l]),
      .lane_start(lane_taken),
      .gate_enable(layer_enable[l]),
      .lane_pending(lane_pending[l]),
      .start_pending(start_pending[l]),
      .start_cut(),
      .start_grant(start_grant),
      .start_slot(start_slot),
      .start_drop(start_drop),
      .event_written(event_written[l]),
      .event_cut(event_cut[l]),
      .clusters_ready(clusters_ready[l]),
      .clusters_taken(clusters_taken),
      .cluster_count(cluster_count[l]),
      .cluster_h(cluster_h[l]),
      .cluster_overflow(cluster_overflow[l]),
      .threshold(threshold[l]),
      .ped_write(pedestal_write[l]),
      .ped_strip(pedestal_strip),
      .ped_data(pedestal_data),
      .ped_read_strip(pedestal_read_strip),
      .ped_read_data(pedestal_read_data[l]),
      .port_free(port_free[l]),
      .read_valid(read_valid[l]),
      .read_address(read_address[l]),
      .read_data(read_data[l]),
      .read_data_valid(read_data_valid[l])
    );
  end

  // Segment linker
  clock_gate u_gate_linker (
    .clk(clk_core),
    .enable(linker_enable),
    .test_enable(scan_en),
    .gated_clk(clk_linker)
  );

  segment_linker u_linker (
    .clk(clk_linker),
    .rst_n(rst_core_local_n),
    .link_start(link_start),
    .link_slot(link_slot),
    .slope(slope),
    .window(window),
    .min_layers(min_layers),
    .cluster_count(cluster_count),
    .cluster_h(cluster_h),
    .clusters_taken(clusters_taken),
    .segments_valid(segments_valid),
    .segments_slot(segments_slot),
    .segments_count(segments_count),
    .segments(segments)
  );

  // Readout packer and output FIFO
  clock_gate u_gate_readout (
    .clk(clk_core),
    .enable(readout_enable),
    .test_enable(scan_en),
    .gated_clk(clk_readout)
  );

  readout_packer u_packer (
    .clk(clk_readout),
    .rst_n(rst_core_local_n),
    .open(core_ready[LINK]),
    .pack_valid(pack_valid),
    .pack_slot(pack_slot),
    .pack_trigger(pack_trigger),
    .pack_bunch(pack_bunch),
    .pack_cut(pack_cut),
    .pack_overflow(pack_overflow),
    .pack_association(pack_association),
    .pack_segment_count(pack_segment_count),
    .pack_segments(pack_segments),
    .pack_done(pack_done),
    .port_free(port_free),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_data(read_data),
    .read_data_valid(read_data_valid),
    .fifo_room(fifo_room),
    .fifo_write(fifo_write),
    .fifo_offset(fifo_offset),
    .fifo_data(fifo_data),
    .fifo_commit(fifo_commit),
    .fifo_commit_words(fifo_commit_words)
  );

  output_fifo u_output_fifo (
    .clk_core(clk_core),
    .clk_write(clk_readout),
    .rst_core_n(rst_core_local_n),
    .link_open(core_ready[LINK]),
    .write_valid(fifo_write),
    .write_offset(fifo_offset),
    .write_data(fifo_data),
    .commit(fifo_commit),
    .commit_words(fifo_commit_words),
    .room(fifo_room),
    .events_sent(events_sent),
    .clk_lnk(clk_lnk_tree),
    .rst_lnk_n(rst_lnk_local_n),
    .core_alive(far_open[LINK]),
    .core_steady(far_steady[LINK]),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_ready(link_ready)
  );

  // Event controller
  event_controller u_controller (
    .clk_core(clk_core),
    .rst_core_n(rst_core_local_n),
    .lane_ready(core_ready[LANE]),
    .lane_keep(lane_keep),
    .link_open(core_ready[LINK]),
    .lane_open(lane_open),
    .clk_smp(clk_smp_tree),
    .rst_smp_n(rst_smp_local_n),
    .smp_open(far_open[LANE]),
    .smp_steady(far_steady[LANE]),
    .rst_pointer_n(rst_lane_pointer_n),
    .pointer_keep(pointer_keep),
    .lane_start(lane_start),
    .lane_taken(lane_taken),
    .ttc_trigger_number(ttc_trigger_number),
    .ttc_bunch_tag(ttc_bunch_tag),
    .ttc_busy(ttc_busy),
    .lane_pending(lane_pending),
    .start_pending(start_pending),
    .start_grant(start_grant),
    .start_slot(start_slot),
    .start_drop(start_drop),
    .event_written(event_written),
    .event_cut(event_cut),
    .clusters_ready(clusters_ready),
    .cluster_overflow(cluster_overflow),
    .pedestal_pending(pedestal_pending),
    .layer_enable(layer_enable),
    .linker_enable(linker_enable),
    .readout_enable(readout_enable),
    .link_start(link_start),
    .link_slot(link_slot),
    .segments_valid(segments_valid),
    .segments_slot(segments_slot),
    .segments_count(segments_count),
    .segments(segments),
    .pack_valid(pack_valid),
    .pack_slot(pack_slot),
    .pack_trigger(pack_trigger),
    .pack_bunch(pack_bunch),
    .pack_cut(pack_cut),
    .pack_overflow(pack_overflow),
    .pack_association(pack_association),
    .pack_segment_count(pack_segment_count),
    .pack_segments(pack_segments),
    .pack_done(pack_done),
    .events_sent(events_sent),
    .dropped_clear(dropped_clear),
    .dropped(dropped),
    .events(events),
    .slots_used(slots_used),
    .slots_free(slots_free)
  );

  // Register ring
  // In test mode the node's input stages clear with the pin, since no synchronizer then flushes them.
  logic rst_ring_input_n;

  assign rst_ring_input_n = rst_ring_local_n || !test_mode;

  ring_node u_ring (
    .clk_ring(clk_ring_tree),
    .rst_ring_n(rst_ring_local_n),
    .rst_input_n(rst_ring_input_n),
    .core_alive(far_open[REGISTER]),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .answer(answer),
    .answer_data(answer_data),
    .answer_bad_address(answer_bad_address)
  );

  register_file u_registers (
    .clk_core(clk_core),
    .rst_core_n(rst_core_local_n),
    .register_open(core_ready[REGISTER]),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .answer(answer),
    .answer_data(answer_data),
    .answer_bad_address(answer_bad_address),
    .slope(slope),
    .window(window),
    .min_layers(min_layers),
    .threshold(threshold),
    .layer_enable(layer_enable),
    .pedestal_pending(pedestal_pending),
    .pedestal_write(pedestal_write),
    .pedestal_strip(pedestal_strip),
    .pedestal_data(pedestal_data),
    .pedestal_read_strip(pedestal_read_strip),
    .pedestal_read_data(pedestal_read_data),
    .slots_used(slots_used),
    .slots_free(slots_free),
    .dropped(dropped),
    .events(events),
    .dropped_clear(dropped_clear)
  );

endmodule
