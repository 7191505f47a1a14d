// Register file

module register_file
  import csc_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic register_open,
  input  logic request,
  input  logic request_write,
  input  logic [15:0] request_address,
  input  logic [WRITE_DATA_BITS-1:0] request_data,
  output logic answer,
  output logic [31:0] answer_data,
  output logic answer_bad_address,
  output logic [ROADS-1:0][SLOPE_BITS-1:0] slope,
  output logic [WINDOW_BITS-1:0] window,
  output logic [2:0] min_layers,
  output logic [LAYERS-1:0][THRESHOLD_BITS-1:0] threshold,
  input  logic [LAYERS-1:0] layer_enable,
  output logic [LAYERS-1:0] pedestal_pending,
  output logic [LAYERS-1:0] pedestal_write,
  output logic [STRIP_BITS-1:0] pedestal_strip,
  output logic [PEDESTAL_BITS-1:0] pedestal_data,
  output logic [STRIP_BITS-1:0] pedestal_read_strip,
  input  logic [LAYERS-1:0][PEDESTAL_BITS-1:0] pedestal_read_data,
  input  logic [SLOTS-1:0] slots_used,
  input  logic [2:0] slots_free,
  input  logic [31:0] dropped,
  input  logic [31:0] events,
  output logic dropped_clear
);

  localparam int SLOPE_FIELD_BITS = ROADS * SLOPE_BITS;
  localparam int LAYER_FIELD_BITS = 3;

  // Pick up the ring request
  logic request_seen;

  sync_cell u_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(request),
    .q(request_seen)
  );

  // Decode the address
  logic write;
  logic [15:0] address;
  logic [WRITE_DATA_BITS-1:0] data;
  logic pedestal_hit;
  logic pedestal_busy;
  logic threshold_hit;
  logic known;
  logic [LAYER_FIELD_BITS-1:0] pedestal_layer;
  logic [LAYER_FIELD_BITS-1:0] threshold_layer;
  logic [31:0] read_value;

  assign pedestal_layer = LAYER_FIELD_BITS'(address[9:6] - 4'd4);
  assign threshold_layer = address[LAYER_FIELD_BITS-1:0];
  assign pedestal_hit = address[15:10] == '0 && address[9:6] >= 4'd4 && address[9:6] < 4'(4 + LAYERS)
    && address[5:0] < STRIP_BITS'(STRIPS);
  assign threshold_hit = address[15:4] == REG_THRESHOLD[15:4] && address[3:0] < 4'(LAYERS);
  assign pedestal_read_strip = address[STRIP_BITS-1:0];
  assign pedestal_busy = |pedestal_pending || |pedestal_write;

  always_comb begin
    known = 1'b1;
    read_value = '0;
    if (pedestal_hit) begin
      read_value = 32'(pedestal_read_data[pedestal_layer]);
    end else if (threshold_hit) begin
      read_value = 32'(threshold[threshold_layer]);
    end else begin
      case (address)
        REG_ID: read_value = ID_VALUE;
        REG_SLOPE: read_value = 32'(slope);
        REG_WINDOW: read_value = 32'(window);
        REG_MIN_LAYERS: read_value = 32'(min_layers);
        REG_STATUS: read_value = {25'b0, slots_free, slots_used};
        REG_DROPPED: read_value = dropped;
        REG_EVENTS: read_value = events;
        default: known = 1'b0;
      endcase
    end
  end

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    EXECUTE
  } access_t;

  access_t access;

  // Serve one request at a time
  logic finish;

  assign finish = access == EXECUTE && !(write && pedestal_hit && pedestal_busy);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access <= IDLE;
      answer <= 1'b0;
    end else if (!register_open) begin
      access <= IDLE;
      answer <= 1'b0;
    end else begin
      case (access)
        IDLE: begin
          if (request_seen != answer) begin
            access <= SETTLE;
          end
        end
        // Wait a cycle for the pedestal read data, which the layer regions register
        SETTLE: begin
          access <= EXECUTE;
        end
        default: begin
          if (finish) begin
            access <= IDLE;
            answer <= request_seen;
          end
        end
      endcase
    end
  end

  // Hold the answer through a core reset
  // The ring node can take the answer until it sees the reset, so a reset must not change it.
  always_ff @(posedge clk_core) begin
    if (finish && register_open) begin
      answer_data <= write ? '0 : read_value;
      answer_bad_address <= !known;
    end
  end

  // Copy the held request into the core before decoding it
  always_ff @(posedge clk_core) begin
    if (access == IDLE && request_seen != answer) begin
      write <= request_write;
      address <= request_address;
      data <= request_data;
    end
  end

  // Write the settings
  logic write_now;

  assign write_now = finish && write && known && register_open;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slope <= SLOPE_RESET[SLOPE_FIELD_BITS-1:0];
      window <= WINDOW_RESET;
      min_layers <= MIN_LAYERS_RESET;
      threshold <= {LAYERS{THRESHOLD_RESET}};
      dropped_clear <= 1'b0;
    end else begin
      dropped_clear <= write_now && address == REG_DROPPED;
      if (write_now) begin
        if (threshold_hit) begin
          threshold[threshold_layer] <= data[THRESHOLD_BITS-1:0];
        end
        case (address)
          REG_SLOPE: slope <= data[SLOPE_FIELD_BITS-1:0];
          REG_WINDOW: window <= data[WINDOW_BITS-1:0];
          REG_MIN_LAYERS: min_layers <= data[2:0];
          default: ;
        endcase
      end
    end
  end

  // Hold a pedestal write until the layer clock runs
  // The controller opens the layer gate for a pending write. The strobe goes out only once the enable has
  // been high for an edge, so that the region clock is running when the strobe is sampled.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pedestal_pending <= '0;
      pedestal_write <= '0;
      pedestal_strip <= '0;
      pedestal_data <= '0;
    end else begin
      pedestal_write <= pedestal_pending & layer_enable;
      pedestal_pending <= pedestal_pending & ~layer_enable;
      if (write_now && pedestal_hit) begin
        pedestal_pending[pedestal_layer] <= 1'b1;
        pedestal_strip <= address[STRIP_BITS-1:0];
        pedestal_data <= data[PEDESTAL_BITS-1:0];
      end
    end
  end

endmodule
