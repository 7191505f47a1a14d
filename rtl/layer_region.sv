// Layer region

module layer_region
  import csc_pkg::*;
#(
  // The layer number only tells the six instances apart
  /* verilator lint_off UNUSEDPARAM */
  parameter int LAYER = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk_smp,
  input  logic clk_core,
  input  logic rst_smp_n,
  input  logic smp_open,
  input  logic rst_pointer_n,
  input  logic pointer_keep,
  input  logic rst_core_n,
  input  logic lane_open,
  input  logic scan_en,
  input  logic [SAMPLE_BITS-1:0] lane_data,
  input  logic lane_valid,
  input  logic lane_start,
  input  logic gate_enable,
  output logic lane_pending,
  output logic start_pending,
  output logic start_cut,
  input  logic start_grant,
  input  logic [SLOT_BITS-1:0] start_slot,
  input  logic start_drop,
  output logic event_written,
  output logic event_cut,
  output logic clusters_ready,
  input  logic clusters_taken,
  output logic [2:0] cluster_count,
  output logic [CLUSTERS-1:0][HALF_STRIP_BITS-1:0] cluster_h,
  output logic cluster_overflow,
  input  logic [THRESHOLD_BITS-1:0] threshold,
  input  logic ped_write,
  input  logic [STRIP_BITS-1:0] ped_strip,
  input  logic [PEDESTAL_BITS-1:0] ped_data,
  input  logic [STRIP_BITS-1:0] ped_read_strip,
  output logic [PEDESTAL_BITS-1:0] ped_read_data,
  output logic port_free,
  input  logic read_valid,
  input  logic [LAYER_ADDRESS_BITS-1:0] read_address,
  output logic [31:0] read_data,
  output logic read_data_valid
);

  logic clk_region;
  logic sample_valid;
  logic sample_first;
  logic sample_final;
  logic sample_present;
  logic [STRIP_BITS-1:0] sample_strip;
  logic [SAMPLE_BITS-1:0] sample_value;
  logic charge_valid;
  logic [STRIP_BITS-1:0] charge_strip;
  logic [CHARGE_BITS-1:0] charge;
  logic sram_select;
  logic sram_write;
  logic [3:0] sram_mask;
  logic [LAYER_ADDRESS_BITS-1:0] sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data;

  clock_gate u_gate (
    .clk(clk_core),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(clk_region)
  );

  lane_capture u_capture (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .smp_open(smp_open),
    .rst_pointer_n(rst_pointer_n),
    .pointer_keep(pointer_keep),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .lane_start(lane_start),
    .clk_core(clk_core),
    .clk_region(clk_region),
    .rst_core_n(rst_core_n),
    .lane_open(lane_open),
    .lane_pending(lane_pending),
    .start_pending(start_pending),
    .start_cut(start_cut),
    .start_grant(start_grant),
    .start_slot(start_slot),
    .start_drop(start_drop),
    .event_written(event_written),
    .event_cut(event_cut),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_final(sample_final),
    .sample_present(sample_present),
    .sample_strip(sample_strip),
    .sample_value(sample_value),
    .port_free(port_free),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_data(read_data),
    .read_data_valid(read_data_valid),
    .sram_select(sram_select),
    .sram_write(sram_write),
    .sram_mask(sram_mask),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_data(sram_read_data)
  );

  // Register the pedestal read data on the free-running clock
  // The read address comes from the register file at the centre of the die, so the path is cut here and the
  // register file takes the data a cycle later.
  logic [PEDESTAL_BITS-1:0] ped_read_value;

  always_ff @(posedge clk_core) begin
    ped_read_data <= ped_read_value;
  end

  strip_accumulator u_accumulator (
    .clk(clk_region),
    .rst_n(rst_core_n),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_final(sample_final),
    .sample_present(sample_present),
    .sample_strip(sample_strip),
    .sample_value(sample_value),
    .ped_write(ped_write),
    .ped_strip(ped_strip),
    .ped_data(ped_data),
    .ped_read_strip(ped_read_strip),
    .ped_read_data(ped_read_value),
    .charge_valid(charge_valid),
    .charge_strip(charge_strip),
    .charge(charge)
  );

  cluster_finder u_finder (
    .clk(clk_region),
    .rst_n(rst_core_n),
    .threshold(threshold),
    .charge_valid(charge_valid),
    .charge_strip(charge_strip),
    .charge(charge),
    .clusters_ready(clusters_ready),
    .clusters_taken(clusters_taken),
    .cluster_count(cluster_count),
    .cluster_h(cluster_h),
    .cluster_overflow(cluster_overflow)
  );

  sram_layer u_sram (
    .clk(clk_region),
    .select(sram_select),
    .write(sram_write),
    .byte_mask(sram_mask),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

endmodule
