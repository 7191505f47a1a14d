// Readout packer

module readout_packer
  import csc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic open,
  input  logic pack_valid,
  input  logic [SLOT_BITS-1:0] pack_slot,
  input  logic [TRIGGER_BITS-1:0] pack_trigger,
  input  logic [BUNCH_BITS-1:0] pack_bunch,
  input  logic pack_cut,
  input  logic pack_overflow,
  input  logic [ASSOCIATION_BITS-1:0] pack_association,
  input  logic [2:0] pack_segment_count,
  input  segment_t [SEGMENTS-1:0] pack_segments,
  output logic pack_done,
  input  logic [LAYERS-1:0] port_free,
  output logic [LAYERS-1:0] read_valid,
  output logic [LAYERS-1:0][LAYER_ADDRESS_BITS-1:0] read_address,
  input  logic [LAYERS-1:0][31:0] read_data,
  input  logic [LAYERS-1:0] read_data_valid,
  input  logic [FIFO_ADDRESS_BITS:0] fifo_room,
  output logic fifo_write,
  output logic [FIFO_ADDRESS_BITS-1:0] fifo_offset,
  output logic [31:0] fifo_data,
  output logic fifo_commit,
  output logic [WORD_COUNT_BITS-1:0] fifo_commit_words
);

  localparam int READERS = 2;
  localparam int STEPS = LAYERS / READERS;
  localparam int BUFFER_DEPTH = 3;
  localparam int CENTER_BITS = 8;
  localparam int LENGTH_BITS = 5;
  localparam int REMAIN_BITS = 7;
  localparam int WORDS_BITS = 7;
  localparam int OFFSET_BITS = FIFO_ADDRESS_BITS;
  localparam int LAYER_BITS = 3;
  // Absent segments sort after every real centre, which lies between -12 and 50
  localparam logic signed [CENTER_BITS-1:0] ABSENT_CENTER = 8'sd100;
  localparam logic signed [CENTER_BITS-1:0] LAST_STRIP = CENTER_BITS'(STRIPS - 1);

  typedef enum logic [2:0] {
    IDLE,
    SIZE,
    ROOM,
    WRITE,
    FINISH
  } phase_t;

  typedef enum logic [2:0] {
    READER_IDLE,
    READER_REQUEST,
    READER_WAIT,
    READER_WALK,
    READER_DONE
  } reader_state_t;

  phase_t phase;
  logic [WORD_COUNT_BITS-1:0] total_words;
  logic [OFFSET_BITS-1:0] running_offset;
  logic [LAYERS-1:0][OFFSET_BITS-1:0] layer_base;
  logic [LAYER_BITS-1:0] size_layer;
  logic [LAYER_BITS-1:0] size_results;
  logic size_issue;
  logic all_written;

  // Run calculator requests
  logic [READERS-1:0] reader_request;
  logic [READERS-1:0] reader_granted;
  logic request_valid;
  logic request_size;
  logic request_reader;

  assign size_issue = phase == SIZE && size_layer != LAYER_BITS'(LAYERS);

  always_comb begin
    reader_granted = '0;
    request_valid = 1'b0;
    request_size = 1'b0;
    request_reader = 1'b0;
    if (size_issue) begin
      request_valid = 1'b1;
      request_size = 1'b1;
    end else if (reader_request[0]) begin
      request_valid = 1'b1;
      reader_granted[0] = 1'b1;
    end else if (reader_request[1]) begin
      request_valid = 1'b1;
      request_reader = 1'b1;
      reader_granted[1] = 1'b1;
    end
  end

  logic [READERS-1:0][LAYER_BITS-1:0] reader_layer;

  logic calc_valid;
  logic calc_size;
  logic calc_reader;
  logic [LAYER_BITS-1:0] calc_layer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_valid <= 1'b0;
      calc_size <= 1'b0;
      calc_reader <= 1'b0;
      calc_layer <= '0;
    end else if (!open) begin
      calc_valid <= 1'b0;
      calc_size <= 1'b0;
      calc_reader <= 1'b0;
      calc_layer <= '0;
    end else begin
      calc_valid <= request_valid;
      calc_size <= request_size;
      calc_reader <= request_reader;
      if (request_size) begin
        calc_layer <= size_layer;
      end else begin
        calc_layer <= reader_layer[request_reader];
      end
    end
  end

  // Hold the offered record
  // The record comes from a slot multiplexer in the controller, across the die. Taking it into registers here
  // keeps that wire out of the road centre and word assembly paths.
  logic [SLOT_BITS-1:0] record_slot;
  logic [TRIGGER_BITS-1:0] record_trigger;
  logic [BUNCH_BITS-1:0] record_bunch;
  logic record_cut;
  logic record_overflow;
  logic [ASSOCIATION_BITS-1:0] record_association;
  logic [2:0] record_segment_count;
  segment_t [SEGMENTS-1:0] record_segments;

  always_ff @(posedge clk) begin
    if (phase == IDLE && pack_valid && !pack_done) begin
      record_slot <= pack_slot;
      record_trigger <= pack_trigger;
      record_bunch <= pack_bunch;
      record_cut <= pack_cut;
      record_overflow <= pack_overflow;
      record_association <= pack_association;
      record_segment_count <= pack_segment_count;
      record_segments <= pack_segments;
    end
  end

  // Predict the road centre of every segment on the layer
  logic signed [SEGMENTS-1:0][CENTER_BITS-1:0] center_next;

  always_comb begin
    logic signed [CENTER_BITS-1:0] distance;
    logic signed [CENTER_BITS-1:0] slope_wide;
    logic signed [CENTER_BITS-1:0] position;
    distance = CENTER_BITS'(calc_layer) - CENTER_BITS'(KEY_LAYER);
    for (int s = 0; s < SEGMENTS; s++) begin
      slope_wide = CENTER_BITS'(signed'(record_segments[s].slope));
      position = CENTER_BITS'(record_segments[s].key_half_strip) + slope_wide * distance;
      if (3'(s) < record_segment_count) begin
        center_next[s] = position >>> 1;
      end else begin
        center_next[s] = ABSENT_CENTER;
      end
    end
  end

  logic a_valid;
  logic a_size;
  logic a_reader;
  logic [LAYER_BITS-1:0] a_layer;
  logic signed [SEGMENTS-1:0][CENTER_BITS-1:0] a_center;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_size <= 1'b0;
      a_reader <= 1'b0;
      a_layer <= '0;
    end else if (!open) begin
      a_valid <= 1'b0;
      a_size <= 1'b0;
      a_reader <= 1'b0;
      a_layer <= '0;
    end else begin
      a_valid <= calc_valid;
      a_size <= calc_size;
      a_reader <= calc_reader;
      a_layer <= calc_layer;
    end
  end

  always_ff @(posedge clk) begin
    a_center <= center_next;
  end

  // Sort the centres
  logic signed [SEGMENTS-1:0][CENTER_BITS-1:0] sorted_next;

  always_comb begin
    logic signed [CENTER_BITS-1:0] swap;
    sorted_next = a_center;
    for (int level = 0; level < 3; level++) begin
      for (int pair = 0; pair < 2; pair++) begin
        int low;
        int high;
        case (level)
          0: begin
            low = 2 * pair;
            high = 2 * pair + 1;
          end
          1: begin
            low = pair;
            high = pair + 2;
          end
          default: begin
            low = 1;
            high = 2;
          end
        endcase
        if (!(level == 2 && pair == 1) && $signed(sorted_next[high]) < $signed(sorted_next[low])) begin
          swap = sorted_next[low];
          sorted_next[low] = sorted_next[high];
          sorted_next[high] = swap;
        end
      end
    end
  end

  logic b_valid;
  logic b_size;
  logic b_reader;
  logic [LAYER_BITS-1:0] b_layer;
  logic signed [SEGMENTS-1:0][CENTER_BITS-1:0] b_center;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_size <= 1'b0;
      b_reader <= 1'b0;
      b_layer <= '0;
    end else if (!open) begin
      b_valid <= 1'b0;
      b_size <= 1'b0;
      b_reader <= 1'b0;
      b_layer <= '0;
    end else begin
      b_valid <= a_valid;
      b_size <= a_size;
      b_reader <= a_reader;
      b_layer <= a_layer;
    end
  end

  always_ff @(posedge clk) begin
    b_center <= sorted_next;
  end

  // Clip each window to the layer
  logic [SEGMENTS-1:0] visible_next;
  logic [SEGMENTS-1:0][STRIP_BITS-1:0] first_next;
  logic [SEGMENTS-1:0][STRIP_BITS-1:0] last_next;

  always_comb begin
    logic signed [CENTER_BITS-1:0] low;
    logic signed [CENTER_BITS-1:0] high;
    for (int i = 0; i < SEGMENTS; i++) begin
      low = $signed(b_center[i]) - 8'sd2;
      high = $signed(b_center[i]) + 8'sd2;
      visible_next[i] = $signed(b_center[i]) != ABSENT_CENTER && high >= 0 && low <= LAST_STRIP;
      first_next[i] = low < 0 ? '0 : STRIP_BITS'(low);
      last_next[i] = high > LAST_STRIP ? STRIP_BITS'(LAST_STRIP) : STRIP_BITS'(high);
    end
  end

  logic c_valid;
  logic c_size;
  logic c_reader;
  logic [LAYER_BITS-1:0] c_layer;
  logic [SEGMENTS-1:0] c_visible;
  logic [SEGMENTS-1:0][STRIP_BITS-1:0] c_first;
  logic [SEGMENTS-1:0][STRIP_BITS-1:0] c_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_size <= 1'b0;
      c_reader <= 1'b0;
      c_layer <= '0;
    end else if (!open) begin
      c_valid <= 1'b0;
      c_size <= 1'b0;
      c_reader <= 1'b0;
      c_layer <= '0;
    end else begin
      c_valid <= b_valid;
      c_size <= b_size;
      c_reader <= b_reader;
      c_layer <= b_layer;
    end
  end

  always_ff @(posedge clk) begin
    c_visible <= visible_next;
    c_first <= first_next;
    c_last <= last_next;
  end

  // Merge overlapping windows into runs
  // Sorted windows that are visible lie next to each other, so each window only looks at its left neighbour.
  logic [SEGMENTS-1:0] run_start_next;
  logic [SEGMENTS-1:0][STRIP_BITS-1:0] run_last;
  logic [SEGMENTS-1:0][LENGTH_BITS-1:0] run_length_next;

  always_comb begin
    for (int i = 0; i < SEGMENTS; i++) begin
      if (i == 0) begin
        run_start_next[i] = c_visible[i];
      end else begin
        run_start_next[i] = c_visible[i] && (!c_visible[i-1] || {1'b0, c_first[i]} > {1'b0, c_last[i-1]} + 7'd1);
      end
    end
    run_last[SEGMENTS-1] = c_last[SEGMENTS-1];
    for (int i = SEGMENTS - 2; i >= 0; i--) begin
      if (c_visible[i+1] && !run_start_next[i+1]) begin
        run_last[i] = run_last[i+1];
      end else begin
        run_last[i] = c_last[i];
      end
    end
    for (int i = 0; i < SEGMENTS; i++) begin
      run_length_next[i] = LENGTH_BITS'(run_last[i] - c_first[i] + 1'b1);
    end
  end

  logic d_valid;
  logic d_size;
  logic d_reader;
  logic [LAYER_BITS-1:0] d_layer;
  logic [SEGMENTS-1:0] d_run_start;
  logic [SEGMENTS-1:0][STRIP_BITS-1:0] d_first;
  logic [SEGMENTS-1:0][LENGTH_BITS-1:0] d_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_size <= 1'b0;
      d_reader <= 1'b0;
      d_layer <= '0;
      d_run_start <= '0;
    end else if (!open) begin
      d_valid <= 1'b0;
      d_size <= 1'b0;
      d_reader <= 1'b0;
      d_layer <= '0;
      d_run_start <= '0;
    end else begin
      d_valid <= c_valid;
      d_size <= c_size;
      d_reader <= c_reader;
      d_layer <= c_layer;
      d_run_start <= run_start_next;
    end
  end

  always_ff @(posedge clk) begin
    d_first <= c_first;
    d_length <= run_length_next;
  end

  // Count the words of the layer
  logic [WORDS_BITS-1:0] words_next;

  always_comb begin
    logic [2:0] runs;
    logic [WORDS_BITS-1:0] strips;
    runs = '0;
    strips = '0;
    for (int i = 0; i < SEGMENTS; i++) begin
      if (d_run_start[i]) begin
        runs = runs + 3'd1;
        strips = strips + WORDS_BITS'(d_length[i]);
      end
    end
    words_next = WORDS_BITS'(runs) + WORDS_BITS'(WORDS_PER_STRIP) * strips;
  end

  logic e_valid;
  logic [LAYER_BITS-1:0] e_layer;
  logic [WORDS_BITS-1:0] e_words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_layer <= '0;
      e_words <= '0;
    end else if (!open) begin
      e_valid <= 1'b0;
      e_layer <= '0;
      e_words <= '0;
    end else begin
      e_valid <= d_valid && d_size;
      e_layer <= d_layer;
      e_words <= words_next;
    end
  end

  // Sequence the event
  logic [OFFSET_BITS-1:0] header_words;

  assign header_words = OFFSET_BITS'(2) + OFFSET_BITS'(pack_segment_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      size_layer <= '0;
      size_results <= '0;
      running_offset <= '0;
      layer_base <= '0;
      total_words <= '0;
      fifo_commit <= 1'b0;
      fifo_commit_words <= '0;
      pack_done <= 1'b0;
    end else if (!open) begin
      phase <= IDLE;
      size_layer <= '0;
      size_results <= '0;
      running_offset <= '0;
      layer_base <= '0;
      total_words <= '0;
      fifo_commit <= 1'b0;
      fifo_commit_words <= '0;
      pack_done <= 1'b0;
    end else begin
      fifo_commit <= 1'b0;
      pack_done <= 1'b0;
      case (phase)
        IDLE: begin
          // A pack_valid still high in the pack_done cycle belongs to the event just packed
          if (pack_valid && !pack_done) begin
            phase <= SIZE;
            size_layer <= '0;
            size_results <= '0;
            running_offset <= header_words;
          end
        end
        SIZE: begin
          if (size_issue) begin
            size_layer <= size_layer + 1'b1;
          end
          if (e_valid) begin
            layer_base[e_layer] <= running_offset;
            running_offset <= running_offset + OFFSET_BITS'(e_words);
            size_results <= size_results + 1'b1;
          end
          if (size_results == LAYER_BITS'(LAYERS)) begin
            total_words <= running_offset + 1'b1;
            phase <= ROOM;
          end
        end
        ROOM: begin
          if (fifo_room >= {1'b0, total_words}) begin
            phase <= WRITE;
          end
        end
        WRITE: begin
          if (all_written) begin
            fifo_commit <= 1'b1;
            fifo_commit_words <= total_words;
            phase <= FINISH;
          end
        end
        default: begin
          pack_done <= 1'b1;
          phase <= IDLE;
        end
      endcase
    end
  end

  // Layer readers
  // Reader r walks layers r, r + 2 and r + 4, so that two layer ports are read at once.
  logic [READERS-1:0] reader_done;
  logic [READERS-1:0] buffer_ready;
  logic [READERS-1:0][31:0] buffer_data;
  logic [READERS-1:0][OFFSET_BITS-1:0] buffer_offset;
  logic [READERS-1:0] buffer_pop;
  logic [READERS-1:0] header_ready;
  logic [READERS-1:0][31:0] header_data;
  logic [READERS-1:0][OFFSET_BITS-1:0] header_offset;
  logic [READERS-1:0] header_take;
  logic [READERS-1:0] issue;
  logic [READERS-1:0] reader_read;
  logic [READERS-1:0][LAYER_ADDRESS_BITS-1:0] reader_address;

  for (genvar r = 0; r < READERS; r++) begin : g_reader
    reader_state_t state;
    logic [1:0] step;
    logic [SEGMENTS-1:0] run_start;
    logic [SEGMENTS-1:0][STRIP_BITS-1:0] first;
    logic [SEGMENTS-1:0][LENGTH_BITS-1:0] length;
    logic [2:0] window;
    logic in_run;
    logic [REMAIN_BITS-1:0] remaining;
    logic [OFFSET_BITS-1:0] offset;
    logic [LAYER_BITS-1:0] layer;
    logic result;
    logic read_now;
    logic header_now;
    logic header_free;
    logic credit;

    assign layer = LAYER_BITS'(2 * step + r);
    assign reader_layer[r] = layer;
    assign reader_request[r] = state == READER_REQUEST;
    assign result = d_valid && !d_size && d_reader == 1'(r);

    // Hold the run header until the arbiter takes it
    logic header_valid;
    logic [OFFSET_BITS-1:0] header_position;
    logic [LAYER_BITS-1:0] header_layer;
    logic [LENGTH_BITS-1:0] header_length;
    logic [STRIP_BITS-1:0] header_first;

    assign header_free = !header_valid || header_take[r];
    assign header_ready[r] = header_valid;
    assign header_offset[r] = header_position;
    assign header_data[r] = {TAG_RUN, header_layer, 13'b0, 6'(header_length), header_first};

    // Return path and its buffer
    // The step rather than the layer travels with each read, so that the return multiplexer has three inputs.
    logic [1:0] issue_step;
    logic [1:0] stage1_step;
    logic [1:0] stage2_step;
    logic [LAYER_BITS-1:0] stage2_layer;
    logic [OFFSET_BITS-1:0] issue_offset;
    logic [OFFSET_BITS-1:0] stage1_offset;
    logic [OFFSET_BITS-1:0] stage2_offset;
    logic stage1_valid;
    logic stage2_valid;
    logic [BUFFER_DEPTH-1:0][31:0] entry_data;
    logic [BUFFER_DEPTH-1:0][OFFSET_BITS-1:0] entry_offset;
    logic [1:0] write_index;
    logic [1:0] read_index;
    logic [1:0] count;
    logic [2:0] outstanding;

    assign outstanding = 3'(issue[r]) + 3'(stage1_valid) + 3'(stage2_valid) + 3'(count) - 3'(buffer_pop[r]);
    assign credit = outstanding < 3'(BUFFER_DEPTH);
    assign buffer_ready[r] = count != 2'd0;
    assign buffer_data[r] = entry_data[read_index];
    assign buffer_offset[r] = entry_offset[read_index];

    // Walk the runs of the layer
    assign header_now = state == READER_WALK && window != 3'(SEGMENTS) && run_start[window[1:0]] && !in_run
      && header_free;
    assign read_now = state == READER_WALK && window != 3'(SEGMENTS) && in_run && remaining != '0
      && port_free[layer] && credit;
    assign reader_read[r] = read_now;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= READER_IDLE;
        step <= '0;
        window <= '0;
        in_run <= 1'b0;
        remaining <= '0;
        offset <= '0;
        run_start <= '0;
        header_valid <= 1'b0;
        issue[r] <= 1'b0;
        reader_address[r] <= '0;
        issue_step <= '0;
        issue_offset <= '0;
      end else if (!open) begin
        state <= READER_IDLE;
        step <= '0;
        window <= '0;
        in_run <= 1'b0;
        remaining <= '0;
        offset <= '0;
        run_start <= '0;
        header_valid <= 1'b0;
        issue[r] <= 1'b0;
        reader_address[r] <= '0;
        issue_step <= '0;
        issue_offset <= '0;
      end else begin
        issue[r] <= read_now;
        if (header_take[r]) begin
          header_valid <= 1'b0;
        end
        case (state)
          READER_IDLE: begin
            if (phase == ROOM && fifo_room >= {1'b0, total_words}) begin
              state <= READER_REQUEST;
              step <= '0;
            end
          end
          READER_REQUEST: begin
            if (reader_granted[r]) begin
              state <= READER_WAIT;
            end
          end
          READER_WAIT: begin
            if (result) begin
              state <= READER_WALK;
              run_start <= d_run_start;
              window <= '0;
              in_run <= 1'b0;
              offset <= layer_base[layer];
            end
          end
          READER_WALK: begin
            if (window == 3'(SEGMENTS)) begin
              if (step == 2'(STEPS - 1)) begin
                state <= READER_DONE;
              end else begin
                state <= READER_REQUEST;
                step <= step + 1'b1;
              end
            end else if (!run_start[window[1:0]]) begin
              window <= window + 1'b1;
            end else if (!in_run) begin
              if (header_now) begin
                header_valid <= 1'b1;
                offset <= offset + 1'b1;
                in_run <= 1'b1;
                remaining <= REMAIN_BITS'(WORDS_PER_STRIP) * REMAIN_BITS'(length[window[1:0]]);
                reader_address[r] <= {record_slot, 7'(7'(WORDS_PER_STRIP) * 7'(first[window[1:0]]))};
              end
            end else if (remaining == '0) begin
              window <= window + 1'b1;
              in_run <= 1'b0;
            end else if (read_now) begin
              remaining <= remaining - 1'b1;
              offset <= offset + 1'b1;
              issue_step <= step;
              issue_offset <= offset;
            end
          end
          READER_DONE: begin
            if (phase != WRITE) begin
              state <= READER_IDLE;
            end
          end
          default: begin
            state <= READER_IDLE;
          end
        endcase
        if (issue[r]) begin
          reader_address[r] <= reader_address[r] + 1'b1;
        end
      end
    end

    // Keep the run table and the header fields
    always_ff @(posedge clk) begin
      if (state == READER_WAIT && result) begin
        first <= d_first;
        length <= d_length;
      end
      if (header_now) begin
        header_position <= offset;
        header_layer <= layer;
        header_length <= length[window[1:0]];
        header_first <= first[window[1:0]];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_valid <= 1'b0;
        stage2_valid <= 1'b0;
        write_index <= '0;
        read_index <= '0;
        count <= '0;
      end else if (!open) begin
        stage1_valid <= 1'b0;
        stage2_valid <= 1'b0;
        write_index <= '0;
        read_index <= '0;
        count <= '0;
      end else begin
        stage1_valid <= issue[r];
        stage2_valid <= stage1_valid;
        if (stage2_valid) begin
          write_index <= write_index == 2'(BUFFER_DEPTH - 1) ? '0 : write_index + 1'b1;
        end
        if (buffer_pop[r]) begin
          read_index <= read_index == 2'(BUFFER_DEPTH - 1) ? '0 : read_index + 1'b1;
        end
        count <= count + 2'(stage2_valid) - 2'(buffer_pop[r]);
      end
    end

    assign stage2_layer = LAYER_BITS'(2 * stage2_step + r);

    always_ff @(posedge clk) begin
      stage1_step <= issue_step;
      stage1_offset <= issue_offset;
      stage2_step <= stage1_step;
      stage2_offset <= stage1_offset;
      if (stage2_valid) begin
        entry_data[write_index] <= read_data[stage2_layer];
        entry_offset[write_index] <= stage2_offset;
      end
    end

    always_ff @(posedge clk) begin
      if (stage2_valid) begin
        assert (read_data_valid[stage2_layer])
          else $error("readout_packer: layer read returned no data");
      end
    end

    assign reader_done[r] = state == READER_DONE && !header_valid && !issue[r] && !stage1_valid && !stage2_valid
      && count == 2'd0;
  end

  // Drive the layer ports
  // The address register of a reader is shared by its three layers, so only read_valid is per layer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else if (!open) begin
      read_valid <= '0;
    end else begin
      for (int l = 0; l < LAYERS; l++) begin
        read_valid[l] <= reader_read[l % READERS] && reader_layer[l % READERS] == LAYER_BITS'(l);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LAYERS; l++) begin
      read_address[l] = reader_address[l % READERS];
    end
  end

  // Event headers, segment headers and trailer
  logic [2:0] event_index;
  logic event_active;
  logic event_take;
  logic [31:0] event_data;
  logic [OFFSET_BITS-1:0] event_offset;
  logic event_trailer;
  logic [1:0] trailer_status;
  segment_t segment;
  logic [LAYERS-1:0] segment_hits;

  assign event_trailer = event_index == record_segment_count + 3'd2;
  assign trailer_status = record_cut ? STATUS_LANE_CUT : STATUS_COMPLETE;
  assign segment = record_segments[2'(event_index - 3'd2)];
  assign segment_hits = segment.hit_layers;

  always_comb begin
    logic [2:0] hits;
    hits = '0;
    for (int l = 0; l < LAYERS; l++) begin
      hits = hits + 3'(segment_hits[l]);
    end
    event_offset = OFFSET_BITS'(event_index);
    if (event_index == 3'd0) begin
      event_data = {TAG_EVENT, record_cut, record_overflow, record_slot, record_trigger};
    end else if (event_index == 3'd1) begin
      event_data = {record_bunch, record_segment_count, record_association, 3'b0, total_words};
    end else if (event_trailer) begin
      event_data = {TAG_TRAILER, trailer_status, record_slot, record_trigger};
      event_offset = total_words - 1'b1;
    end else begin
      event_data = {TAG_SEGMENT, 3'b0, segment.road, segment.slope, segment.hit_layers, 2'b0, hits - 3'd1,
        segment.key_half_strip};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_index <= '0;
      event_active <= 1'b0;
    end else if (!open) begin
      event_index <= '0;
      event_active <= 1'b0;
    end else if (phase == ROOM) begin
      event_index <= '0;
      event_active <= 1'b1;
    end else if (event_take) begin
      event_index <= event_index + 1'b1;
      event_active <= !event_trailer;
    end
  end

  // Pick one word a cycle for the FIFO
  // Layer data has priority, alternating between the readers, because its buffers hold only three words.
  logic favour_second;

  always_comb begin
    buffer_pop = '0;
    header_take = '0;
    event_take = 1'b0;
    if (buffer_ready[0] && (!buffer_ready[1] || !favour_second)) begin
      buffer_pop[0] = 1'b1;
    end else if (buffer_ready[1]) begin
      buffer_pop[1] = 1'b1;
    end else if (header_ready[0]) begin
      header_take[0] = 1'b1;
    end else if (header_ready[1]) begin
      header_take[1] = 1'b1;
    end else if (event_active && phase == WRITE) begin
      event_take = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      favour_second <= 1'b0;
      fifo_write <= 1'b0;
    end else if (!open) begin
      favour_second <= 1'b0;
      fifo_write <= 1'b0;
    end else begin
      if (buffer_ready[0] && buffer_ready[1]) begin
        favour_second <= !favour_second;
      end
      fifo_write <= |buffer_pop || |header_take || event_take;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop[0]) begin
      fifo_offset <= buffer_offset[0];
      fifo_data <= buffer_data[0];
    end else if (buffer_pop[1]) begin
      fifo_offset <= buffer_offset[1];
      fifo_data <= buffer_data[1];
    end else if (header_take[0]) begin
      fifo_offset <= header_offset[0];
      fifo_data <= header_data[0];
    end else if (header_take[1]) begin
      fifo_offset <= header_offset[1];
      fifo_data <= header_data[1];
    end else begin
      fifo_offset <= event_offset;
      fifo_data <= event_data;
    end
  end

  assign all_written = &reader_done && !event_active;

endmodule
