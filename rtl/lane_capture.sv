// Lane capture

module lane_capture
  import csc_pkg::*;
(
  input  logic clk_smp,
  input  logic rst_smp_n,
  input  logic smp_open,
  input  logic rst_pointer_n,
  input  logic pointer_keep,
  input  logic [SAMPLE_BITS-1:0] lane_data,
  input  logic lane_valid,
  input  logic lane_start,
  input  logic clk_core,
  input  logic clk_region,
  input  logic rst_core_n,
  input  logic lane_open,
  output logic lane_pending,
  output logic start_pending,
  output logic start_cut,
  input  logic start_grant,
  input  logic [SLOT_BITS-1:0] start_slot,
  input  logic start_drop,
  output logic event_written,
  output logic event_cut,
  output logic sample_valid,
  output logic sample_first,
  output logic sample_final,
  output logic sample_present,
  output logic [STRIP_BITS-1:0] sample_strip,
  output logic [SAMPLE_BITS-1:0] sample_value,
  output logic port_free,
  input  logic read_valid,
  input  logic [LAYER_ADDRESS_BITS-1:0] read_address,
  output logic [31:0] read_data,
  output logic read_data_valid,
  output logic sram_select,
  output logic sram_write,
  output logic [3:0] sram_mask,
  output logic [LAYER_ADDRESS_BITS-1:0] sram_address,
  output logic [31:0] sram_write_data,
  input  logic [31:0] sram_read_data
);

  // Sixteen entries, because the first pop of an event waits for the gate to open and for the start grant,
  // about 7 core cycles, while the lane pushes one entry every clk_smp cycle. The write side never reads the
  // read pointer, since the lane cannot wait, so the depth alone keeps the FIFO from overflowing. Eight
  // entries would leave about one core cycle of margin.
  localparam int DEPTH = 16;
  localparam int INDEX_BITS = 4;
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int EVENT_CYCLES = STRIPS * SAMPLES;
  localparam int POSITION_BITS = $clog2(EVENT_CYCLES);
  localparam int WORD_OFFSET_BITS = LAYER_ADDRESS_BITS - SLOT_BITS;
  localparam int HOLD_BITS = 8;
  localparam logic [STRIP_BITS-1:0] LAST_STRIP = STRIP_BITS'(STRIPS - 1);

  typedef struct packed {
    logic start;
    logic cut;
    logic present;
    logic [SAMPLE_BITS-1:0] value;
  } entry_t;

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    CAPTURE,
    DISCARD
  } mode_t;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ value[i];
    end
    return binary;
  endfunction

  // Frame the event by position
  logic receiving;
  logic [POSITION_BITS-1:0] position;
  logic push;

  assign push = lane_start || receiving;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      receiving <= 1'b0;
      position <= '0;
    end else if (!smp_open) begin
      receiving <= 1'b0;
      position <= '0;
    end else if (lane_start) begin
      receiving <= 1'b1;
      position <= POSITION_BITS'(1);
    end else if (receiving) begin
      receiving <= position != POSITION_BITS'(EVENT_CYCLES - 1);
      position <= position + 1'b1;
    end
  end

  // Push one entry per lane cycle
  // The write pointer is held only in Gray code and survives rst_smp_n, like the trigger record queue's, so
  // that the core sees every start that the lanes took. The core discards what follows a reset.
  entry_t [DEPTH-1:0] storage;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;

  assign write_pointer = from_gray(write_gray);

  entry_t arriving;

  assign arriving.start = lane_start;
  assign arriving.cut = lane_start && receiving;
  assign arriving.present = lane_valid;
  assign arriving.value = lane_valid ? lane_data : '0;

  always_ff @(posedge clk_smp) begin
    if (push) begin
      storage[write_pointer[INDEX_BITS-1:0]] <= arriving;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_pointer_n) begin
    if (!rst_pointer_n) begin
      write_gray <= '0;
    end else if (!pointer_keep) begin
      write_gray <= '0;
    end else if (push) begin
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // Synchronize the write pointer
  logic [POINTER_BITS-1:0] write_gray_core;
  logic [POINTER_BITS-1:0] read_gray;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_pointer_sync
    sync_cell u_write_sync (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .d(write_gray[i]),
      .q(write_gray_core[i])
    );
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_pending <= 1'b0;
    end else begin
      lane_pending <= lane_open && write_gray_core != read_gray;
    end
  end

  // Decide on the head entry
  mode_t mode;
  mode_t mode_next;
  logic [POINTER_BITS-1:0] read_pointer;
  entry_t head;
  logic available;
  logic pop;
  logic capture;
  logic cut;
  logic granted;
  logic last_position;
  logic [STRIP_BITS-1:0] strip;
  logic [2:0] time_sample;
  logic [WORD_OFFSET_BITS-1:0] strip_base;
  logic [SLOT_BITS-1:0] slot;

  assign head = storage[read_pointer[INDEX_BITS-1:0]];
  assign available = write_gray_core != read_gray;
  assign granted = mode == PENDING && start_grant;
  assign last_position = strip == LAST_STRIP && time_sample == 3'(SAMPLES - 1);

  always_comb begin
    mode_next = mode;
    pop = 1'b0;
    capture = 1'b0;
    cut = 1'b0;
    case (mode)
      PENDING: begin
        if (start_grant) begin
          pop = 1'b1;
          capture = !start_drop;
          if (start_drop) begin
            mode_next = DISCARD;
          end else begin
            mode_next = CAPTURE;
          end
        end
      end
      CAPTURE: begin
        if (available && head.start) begin
          cut = 1'b1;
          mode_next = PENDING;
        end else if (available) begin
          pop = 1'b1;
          capture = 1'b1;
          if (last_position) begin
            mode_next = IDLE;
          end
        end
      end
      default: begin
        if (available && head.start) begin
          mode_next = PENDING;
        end else if (available) begin
          pop = 1'b1;
        end
      end
    endcase
  end

  // Empty the FIFO while the crossing is closed
  // The starts that it holds reach the core as trigger records, so the entries themselves can go.
  always_ff @(posedge clk_region or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mode <= IDLE;
      read_pointer <= '0;
      read_gray <= '0;
      start_cut <= 1'b0;
      slot <= '0;
    end else if (!lane_open) begin
      mode <= IDLE;
      read_pointer <= from_gray(write_gray_core);
      read_gray <= write_gray_core;
      start_cut <= 1'b0;
      slot <= '0;
    end else begin
      mode <= mode_next;
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
      end
      if (mode != PENDING && mode_next == PENDING) begin
        start_cut <= head.cut;
      end
      if (granted) begin
        slot <= start_slot;
      end
    end
  end

  assign start_pending = mode == PENDING;

  // Check for overflow against the core pointer itself
  // Only this check reads the read pointer across the crossing. It is held off while the core side is reset or
  // closed, since the core side then clears or moves its pointer before the write side is cleared.
  always_ff @(posedge clk_smp) begin
    if (push && rst_core_n && lane_open) begin
      assert (write_gray != {~read_gray[POINTER_BITS-1:POINTER_BITS-2], read_gray[POINTER_BITS-3:0]})
        else $error("lane_capture: lane crossing overflow");
    end
  end

  // Count the position of the next sample
  always_ff @(posedge clk_region or negedge rst_core_n) begin
    if (!rst_core_n) begin
      strip <= '0;
      time_sample <= '0;
      strip_base <= '0;
    end else if (!lane_open || mode_next == PENDING) begin
      strip <= '0;
      time_sample <= '0;
      strip_base <= '0;
    end else if (capture) begin
      if (strip == LAST_STRIP) begin
        strip <= '0;
        time_sample <= time_sample + 3'd1;
        strip_base <= '0;
      end else begin
        strip <= strip + 1'b1;
        strip_base <= strip_base + WORD_OFFSET_BITS'(WORDS_PER_STRIP);
      end
    end
  end

  // Register the popped sample
  logic [WORD_OFFSET_BITS-1:0] word_offset;
  logic [2:0] sample_time;
  logic [WORD_OFFSET_BITS-1:0] sample_offset;
  logic sample_last;

  always_comb begin
    if (time_sample < 3'd3) begin
      word_offset = strip_base;
    end else if (time_sample < 3'd6) begin
      word_offset = strip_base + WORD_OFFSET_BITS'(1);
    end else begin
      word_offset = strip_base + WORD_OFFSET_BITS'(2);
    end
  end

  always_ff @(posedge clk_region) begin
    sample_value <= head.value;
    sample_present <= head.present;
    sample_strip <= strip;
    sample_time <= time_sample;
    sample_first <= time_sample == '0;
    sample_final <= time_sample == 3'(SAMPLES - 1);
    sample_last <= last_position;
    sample_offset <= word_offset;
  end

  always_ff @(posedge clk_region or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sample_valid <= 1'b0;
      port_free <= 1'b1;
      event_cut <= 1'b0;
    end else if (!lane_open) begin
      sample_valid <= 1'b0;
      port_free <= 1'b1;
      event_cut <= 1'b0;
    end else begin
      sample_valid <= capture;
      port_free <= !capture;
      event_cut <= cut;
    end
  end

  // Place the sample in its strip record
  // Sample t fills bits 12 t + 11 to 12 t of the record. Bits of a byte that is not yet complete are held
  // until the next sample of the strip, at most 8 of them (after sample 5), so every sample is one write.
  logic [STRIPS-1:0][HOLD_BITS-1:0] hold;
  logic [HOLD_BITS-1:0] held;
  logic [HOLD_BITS-1:0] joined;
  logic [3:0] mask_next;
  logic [31:0] data_next;
  logic [HOLD_BITS-1:0] hold_next;

  assign held = hold[0];
  assign joined = {sample_value[3:0], held[3:0]};

  always_comb begin
    data_next = {4{sample_value[7:0]}};
    hold_next = {4'b0, sample_value[11:8]};
    case (sample_time)
      3'd0: begin
        mask_next = 4'b0001;
      end
      3'd1: begin
        mask_next = 4'b0110;
        data_next[15:8] = joined;
        data_next[23:16] = sample_value[11:4];
      end
      3'd2: begin
        mask_next = 4'b1000;
      end
      3'd3: begin
        mask_next = 4'b0011;
        data_next[7:0] = joined;
        data_next[15:8] = sample_value[11:4];
      end
      3'd4: begin
        mask_next = 4'b0100;
      end
      3'd5: begin
        mask_next = 4'b1000;
        data_next[31:24] = joined;
        hold_next = sample_value[11:4];
      end
      3'd6: begin
        mask_next = 4'b0011;
        data_next[7:0] = held;
      end
      default: begin
        mask_next = 4'b1100;
        data_next[23:16] = joined;
        data_next[31:24] = sample_value[11:4];
      end
    endcase
  end

  // Rotate the held bits with the sweep, like the charges
  always_ff @(posedge clk_region) begin
    if (sample_valid) begin
      hold <= {hold_next, hold[STRIPS-1:1]};
    end
  end

  // Issue the write
  logic write_pending;
  logic [3:0] write_mask;
  logic [LAYER_ADDRESS_BITS-1:0] write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk_region) begin
    write_mask <= mask_next;
    write_address <= {slot, sample_offset};
    write_data <= data_next;
  end

  always_ff @(posedge clk_region or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pending <= 1'b0;
      event_written <= 1'b0;
    end else if (!lane_open) begin
      write_pending <= 1'b0;
      event_written <= 1'b0;
    end else begin
      write_pending <= sample_valid;
      event_written <= sample_valid && sample_last;
    end
  end

  // Share port 0 with the packer
  assign sram_select = write_pending || read_valid;
  assign sram_write = write_pending;
  assign sram_mask = write_mask;
  assign sram_address = write_pending ? write_address : read_address;
  assign sram_write_data = write_data;

  always_ff @(posedge clk_region) begin
    if (read_valid) begin
      assert (!write_pending)
        else $error("lane_capture: packer read meets a capture write");
    end
  end

  // Register the read word at the macro
  logic read_issued;

  always_ff @(posedge clk_region) begin
    read_data <= sram_read_data;
  end

  always_ff @(posedge clk_region or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_issued <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_issued <= read_valid;
      read_data_valid <= read_issued;
    end
  end

endmodule
