// Output FIFO and link framer

module output_fifo
  import csc_pkg::*;
(
  input  logic clk_core,
  input  logic clk_write,
  input  logic rst_core_n,
  input  logic link_open,
  input  logic write_valid,
  input  logic [FIFO_ADDRESS_BITS-1:0] write_offset,
  input  logic [31:0] write_data,
  input  logic commit,
  input  logic [WORD_COUNT_BITS-1:0] commit_words,
  output logic [FIFO_ADDRESS_BITS:0] room,
  output logic [EVENT_COUNT_BITS-1:0] events_sent,
  input  logic clk_lnk,
  input  logic rst_lnk_n,
  input  logic core_alive,
  input  logic core_steady,
  output logic [31:0] link_data,
  output logic link_valid,
  input  logic link_ready
);

  localparam int POINTER_BITS = FIFO_ADDRESS_BITS + 1;
  localparam int MACROS = 2;
  localparam int MACRO_ADDRESS_BITS = FIFO_ADDRESS_BITS - 1;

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

  function automatic logic [EVENT_COUNT_BITS-1:0] count_from_gray(input logic [EVENT_COUNT_BITS-1:0] value);
    logic [EVENT_COUNT_BITS-1:0] binary;
    binary[EVENT_COUNT_BITS-1] = value[EVENT_COUNT_BITS-1];
    for (int i = EVENT_COUNT_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ value[i];
    end
    return binary;
  endfunction

  // Write side pointers
  // The packer commits a whole event at once. The pointer that the link side sees then steps one word a
  // cycle, so that its Gray code changes one bit at a time.
  logic [POINTER_BITS-1:0] committed;
  logic [POINTER_BITS-1:0] visible;
  logic [POINTER_BITS-1:0] visible_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_core;
  logic [POINTER_BITS-1:0] read_pointer_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      committed <= '0;
      visible <= '0;
      visible_gray <= '0;
      read_pointer_core <= '0;
      room <= POINTER_BITS'(FIFO_WORDS);
    end else if (!link_open) begin
      committed <= '0;
      visible <= '0;
      visible_gray <= '0;
      read_pointer_core <= '0;
      room <= POINTER_BITS'(FIFO_WORDS);
    end else begin
      if (commit) begin
        committed <= committed + POINTER_BITS'(commit_words);
      end
      if (visible != committed) begin
        visible <= visible + 1'b1;
        visible_gray <= to_gray(visible + 1'b1);
      end
      read_pointer_core <= from_gray(read_gray_core);
      room <= POINTER_BITS'(FIFO_WORDS) - (committed - read_pointer_core);
    end
  end

  // Write the memories at an offset from the committed pointer
  logic [FIFO_ADDRESS_BITS-1:0] write_address;

  assign write_address = committed[FIFO_ADDRESS_BITS-1:0] + write_offset;

  // Read side registers that drive the memories
  logic read_issue;
  logic [FIFO_ADDRESS_BITS-1:0] read_address;
  logic [MACROS-1:0][31:0] macro_data;
  logic [MACROS-1:0][31:0] capture;

  for (genvar m = 0; m < MACROS; m++) begin : u_out_fifo
    sram_output u_sram (
      .write_clk(clk_write),
      .write_select(write_valid && write_address[FIFO_ADDRESS_BITS-1] == 1'(m)),
      .write_address(write_address[MACRO_ADDRESS_BITS-1:0]),
      .write_data(write_data),
      .read_clk(clk_lnk),
      .read_select(read_issue && read_address[FIFO_ADDRESS_BITS-1] == 1'(m)),
      .read_address(read_address[MACRO_ADDRESS_BITS-1:0]),
      .read_data(macro_data[m])
    );
  end

  // Pointer crossings
  logic [POINTER_BITS-1:0] visible_gray_lnk;
  logic [EVENT_COUNT_BITS-1:0] event_gray;
  logic [EVENT_COUNT_BITS-1:0] event_gray_core;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_pointer_sync
    sync_cell u_write_sync (
      .clk(clk_lnk),
      .rst_n(rst_lnk_n),
      .d(visible_gray[i]),
      .q(visible_gray_lnk[i])
    );

    sync_cell u_read_sync (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .d(read_gray[i]),
      .q(read_gray_core[i])
    );
  end

  for (genvar i = 0; i < EVENT_COUNT_BITS; i++) begin : g_event_sync
    sync_cell u_event_sync (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .d(event_gray[i]),
      .q(event_gray_core[i])
    );
  end

  // Take the event count one cycle after the synchronizer
  // A link reset clears the count and reaches the core through a synchronizer of the same depth, so the
  // extra stage keeps a half-cleared count from freeing a slot.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      events_sent <= '0;
    end else if (!link_open) begin
      events_sent <= '0;
    end else begin
      events_sent <= count_from_gray(event_gray_core);
    end
  end

  // Link side state
  typedef enum logic {
    NORMAL,
    FLUSH
  } mode_t;

  mode_t mode;
  logic [POINTER_BITS-1:0] write_pointer_lnk;
  logic [POINTER_BITS-1:0] fetch_address;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [EVENT_COUNT_BITS-1:0] event_count;
  logic issued_valid;
  logic issued_macro;
  logic arrive_valid;
  logic arrive_macro;
  logic [31:0] arrive_data;
  logic [31:0] second_data;
  logic second_valid;
  logic second_counts;
  logic second_starts;
  logic head_counts;
  logic [WORD_COUNT_BITS-1:0] position;
  logic [WORD_COUNT_BITS-1:0] last_position;
  logic [SLOT_BITS+TRIGGER_BITS-1:0] event_tag;
  logic [31:0] header_second;
  logic header_second_known;

  // Follow the write pointer while the core is out of reset
  always_ff @(posedge clk_lnk or negedge rst_lnk_n) begin
    if (!rst_lnk_n) begin
      write_pointer_lnk <= '0;
    end else if (!core_steady) begin
      write_pointer_lnk <= '0;
    end else begin
      write_pointer_lnk <= from_gray(visible_gray_lnk);
    end
  end

  // Register the macro outputs with no logic in between
  always_ff @(posedge clk_lnk) begin
    capture <= macro_data;
  end

  assign arrive_data = capture[arrive_macro];

  // Decide what enters the output stage
  logic pop;
  logic stage_room;
  logic available;
  logic arrival_first;
  logic need_header;
  logic accept;
  logic reject;
  logic pad;
  logic push;
  logic [31:0] push_data;
  logic push_counts;
  logic event_last;
  logic [31:0] pad_data;
  logic clear_pointers;
  logic in_flight;

  assign pop = link_valid && link_ready;
  assign stage_room = !second_valid || pop;
  assign available = fetch_address != write_pointer_lnk;
  assign in_flight = read_issue || issued_valid || arrive_valid;
  assign arrival_first = arrive_valid && position == WORD_COUNT_BITS'(1) && !header_second_known;
  assign need_header = position == WORD_COUNT_BITS'(1) && !header_second_known;
  assign accept = mode == NORMAL && core_alive && arrive_valid && stage_room;
  assign reject = mode == NORMAL && arrive_valid && !stage_room;
  assign pad = mode == FLUSH && position != '0 && !need_header && stage_room;
  assign clear_pointers = mode == FLUSH && !need_header;
  assign event_last = position != WORD_COUNT_BITS'(1) && position >= last_position && position != '0;

  // Drop an event that the link has not shown when the core reset arrives
  // Only its first word can wait in the second stage word behind the word on link_data.
  logic drop_unshown;

  assign drop_unshown = mode == NORMAL && !core_alive && second_valid && second_starts;

  always_comb begin
    if (position == WORD_COUNT_BITS'(1)) begin
      pad_data = header_second;
    end else if (event_last) begin
      pad_data = {TAG_TRAILER, STATUS_LINK_CUT, event_tag};
    end else begin
      pad_data = '0;
    end
  end

  assign push = accept || pad;
  assign push_data = pad ? pad_data : arrive_data;
  assign push_counts = accept && event_last;

  // Fetch ahead and replay a word that found the stage full
  always_ff @(posedge clk_lnk or negedge rst_lnk_n) begin
    if (!rst_lnk_n) begin
      mode <= NORMAL;
      fetch_address <= '0;
      read_pointer <= '0;
      read_gray <= '0;
      read_issue <= 1'b0;
      read_address <= '0;
      issued_valid <= 1'b0;
      issued_macro <= 1'b0;
      arrive_valid <= 1'b0;
      arrive_macro <= 1'b0;
    end else begin
      issued_valid <= read_issue && !reject;
      issued_macro <= read_address[FIFO_ADDRESS_BITS-1];
      arrive_valid <= issued_valid && !reject;
      arrive_macro <= issued_macro;
      read_issue <= 1'b0;
      if (mode == NORMAL) begin
        if (!core_alive) begin
          mode <= FLUSH;
        end else if (reject) begin
          fetch_address <= read_pointer;
        end else if (available && !second_valid) begin
          read_issue <= 1'b1;
          read_address <= fetch_address[FIFO_ADDRESS_BITS-1:0];
          fetch_address <= fetch_address + 1'b1;
        end
        if (accept) begin
          read_pointer <= read_pointer + 1'b1;
          read_gray <= to_gray(read_pointer + 1'b1);
        end
      end else begin
        // Fetch the second header word of a broken event, which holds its word count
        if (need_header && !in_flight) begin
          read_issue <= 1'b1;
          read_address <= read_pointer[FIFO_ADDRESS_BITS-1:0];
        end
        if (clear_pointers) begin
          fetch_address <= '0;
          read_pointer <= '0;
          read_gray <= '0;
        end
        if (core_steady && position == '0 && !in_flight) begin
          mode <= NORMAL;
        end
      end
    end
  end

  // Track the position of each word in its event
  always_ff @(posedge clk_lnk or negedge rst_lnk_n) begin
    if (!rst_lnk_n) begin
      position <= '0;
      last_position <= '0;
      header_second_known <= 1'b0;
    end else begin
      if (arrival_first) begin
        header_second_known <= 1'b1;
      end
      if (push) begin
        if (position == '0) begin
          position <= WORD_COUNT_BITS'(1);
          header_second_known <= 1'b0;
        end else if (position == WORD_COUNT_BITS'(1)) begin
          position <= WORD_COUNT_BITS'(2);
          last_position <= push_data[WORD_COUNT_BITS-1:0] - 1'b1;
        end else if (event_last) begin
          position <= '0;
        end else begin
          position <= position + 1'b1;
        end
      end
      if (drop_unshown) begin
        position <= '0;
        header_second_known <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_lnk) begin
    if (arrival_first) begin
      header_second <= arrive_data;
    end
    if (accept && position == '0) begin
      event_tag <= arrive_data[SLOT_BITS+TRIGGER_BITS-1:0];
    end
  end

  // Output stage of two words
  always_ff @(posedge clk_lnk or negedge rst_lnk_n) begin
    if (!rst_lnk_n) begin
      link_valid <= 1'b0;
      link_data <= '0;
      head_counts <= 1'b0;
      second_valid <= 1'b0;
      second_counts <= 1'b0;
      second_starts <= 1'b0;
    end else begin
      if (!link_valid || pop) begin
        if (second_valid) begin
          link_data <= second_data;
          head_counts <= second_counts;
          second_valid <= push;
          second_counts <= push_counts;
          second_starts <= position == '0;
        end else begin
          link_valid <= push;
          head_counts <= push_counts;
          if (push) begin
            link_data <= push_data;
          end
        end
      end else if (push) begin
        second_valid <= 1'b1;
        second_counts <= push_counts;
        second_starts <= position == '0;
      end
      if (drop_unshown) begin
        second_valid <= 1'b0;
        if (pop) begin
          link_valid <= 1'b0;
        end
      end
      // Trailers in the stage belong to slots that a core reset has already emptied
      if (!core_alive) begin
        head_counts <= 1'b0;
        second_counts <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_lnk) begin
    if (push && (second_valid || (link_valid && !pop))) begin
      second_data <= push_data;
    end
  end

  // Count events whose trailer has left
  logic [EVENT_COUNT_BITS-1:0] event_next;

  assign event_next = event_count + 1'b1;

  always_ff @(posedge clk_lnk or negedge rst_lnk_n) begin
    if (!rst_lnk_n) begin
      event_count <= '0;
      event_gray <= '0;
    end else if (clear_pointers) begin
      event_count <= '0;
      event_gray <= '0;
    end else if (pop && head_counts) begin
      event_count <= event_next;
      event_gray <= event_next ^ (event_next >> 1);
    end
  end

endmodule
