// Register ring node

module ring_node
  import csc_pkg::*;
(
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic rst_input_n,
  input  logic core_alive,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,
  output logic request,
  output logic request_write,
  output logic [15:0] request_address,
  output logic [WRITE_DATA_BITS-1:0] request_data,
  input  logic answer,
  input  logic [31:0] answer_data,
  input  logic answer_bad_address
);

  // In functional mode the node logic is released two edges after rst_ring_n rises, so the pins pass two stages
  // without reset first. A frame that starts in the first cycle after the reset then reaches the node just as it
  // leaves reset.
  localparam int INPUT_STAGES = 2;
  localparam int DELAY_STAGES = RING_LATENCY - INPUT_STAGES;

  // Frames are changed on their way from this stage to the next one. The answer is taken when byte 0 passes
  // here, RING_TIMEOUT cycles after it left the input stages.
  localparam int MODIFY_STAGE = RING_TIMEOUT;

  localparam logic [7:0] BIT_ANSWERED = 8'h40;
  localparam logic [7:0] BIT_NOT_READY = 8'h20;
  localparam logic [7:0] BIT_BAD_ADDRESS = 8'h10;

  // Register the pins
  logic [INPUT_STAGES-1:0][7:0] input_data;
  logic [INPUT_STAGES-1:0] input_frame;
  logic input_frame_before;

  always_ff @(posedge clk_ring) begin
    input_data <= {input_data[INPUT_STAGES-2:0], ring_in_data};
    input_frame <= {input_frame[INPUT_STAGES-2:0], ring_in_frame};
    input_frame_before <= input_frame[INPUT_STAGES-1];
  end

  // Mark the bytes taken since the reset
  // In test mode the reset synchronizer passes the pin straight through, so the node can leave reset with a
  // byte from before the reset in the input stages. These marks clear with the pin in test mode alone, while
  // the frame history above follows the pin as in functional mode.
  logic [INPUT_STAGES-1:0] input_fresh;

  always_ff @(posedge clk_ring or negedge rst_input_n) begin
    if (!rst_input_n) begin
      input_fresh <= '0;
    end else begin
      input_fresh <= {input_fresh[INPUT_STAGES-2:0], 1'b1};
    end
  end

  // Drop the tail of a frame that began before the reset ended
  logic byte_frame;
  logic [7:0] byte_data;
  logic frame_open;

  assign byte_frame = input_frame[INPUT_STAGES-1] && input_fresh[INPUT_STAGES-1]
    && (!input_frame_before || frame_open);
  assign byte_data = input_data[INPUT_STAGES-1];

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= byte_frame;
    end
  end

  // Delay every byte to the fixed latency
  logic [DELAY_STAGES:1][7:0] stage_data;
  logic [DELAY_STAGES:1] stage_frame;
  logic [7:0] modified;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      stage_frame <= '0;
    end else begin
      stage_frame <= {stage_frame[DELAY_STAGES-1:1], byte_frame};
    end
  end

  always_ff @(posedge clk_ring) begin
    for (int j = 2; j <= DELAY_STAGES; j++) begin
      if (j == MODIFY_STAGE + 1) begin
        stage_data[j] <= modified;
      end else begin
        stage_data[j] <= stage_data[j-1];
      end
    end
    stage_data[1] <= byte_data;
  end

  assign ring_out_data = stage_data[DELAY_STAGES];
  assign ring_out_frame = stage_frame[DELAY_STAGES];

  // Pick up the answer toggle
  logic answer_seen;

  sync_cell u_answer_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d(answer),
    .q(answer_seen)
  );

  // Parse the arriving frame
  logic [2:0] in_index;
  logic hop_zero;
  logic addressed;
  logic idle;
  logic issue;
  logic parse_write;
  logic parse_clean;

  assign idle = request == answer_seen;
  assign issue = byte_frame && addressed && parse_clean && core_alive
    && in_index == (parse_write ? 3'(FRAME_BYTES - 1) : 3'd3);

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      in_index <= '0;
      hop_zero <= 1'b0;
      addressed <= 1'b0;
    end else begin
      in_index <= byte_frame ? in_index + 1'b1 : '0;
      if (byte_frame && in_index == 3'd0) begin
        hop_zero <= byte_data == '0;
      end
      if (byte_frame && in_index == 3'd1) begin
        addressed <= hop_zero && !byte_data[6];
      end
    end
  end

  // Hold the request for the core while it is outstanding
  always_ff @(posedge clk_ring) begin
    if (byte_frame && idle) begin
      case (in_index)
        3'd1: request_write <= byte_data[7];
        3'd2: request_address[15:8] <= byte_data;
        3'd3: request_address[7:0] <= byte_data;
        3'd5: request_data[19:16] <= byte_data[3:0];
        3'd6: request_data[15:8] <= byte_data;
        3'd7: request_data[7:0] <= byte_data;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request <= 1'b0;
    end else if (!core_alive) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= !request;
    end
  end

  // Keep what the frame asked for until its answer is taken
  // The flags are copied with the last byte, because the next frame can start parsing before this one's
  // answer is taken. A core reset forgets both, so that an access that it met is answered not ready.
  logic parse_issued;
  logic frame_addressed;
  logic frame_write;
  logic frame_issued;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      parse_write <= 1'b0;
      parse_clean <= 1'b0;
      parse_issued <= 1'b0;
      frame_addressed <= 1'b0;
      frame_write <= 1'b0;
      frame_issued <= 1'b0;
    end else begin
      if (byte_frame && in_index == 3'd1) begin
        parse_write <= byte_data[7];
        parse_clean <= idle;
        parse_issued <= 1'b0;
      end else if (issue) begin
        parse_issued <= 1'b1;
      end
      if (byte_frame && in_index == 3'(FRAME_BYTES - 1)) begin
        frame_addressed <= addressed;
        frame_write <= parse_write;
        frame_issued <= parse_issued || issue;
      end
      if (!core_alive) begin
        parse_issued <= 1'b0;
        frame_issued <= 1'b0;
      end
    end
  end

  // Take the answer when byte 0 reaches the modify stage
  logic [2:0] tap_index;
  logic tap_first;
  logic answer_addressed;
  logic answer_write;
  logic answer_not_ready;
  logic answer_bad;
  logic [31:0] answer_word;

  assign tap_first = stage_frame[MODIFY_STAGE] && tap_index == '0;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      tap_index <= '0;
      answer_addressed <= 1'b0;
      answer_write <= 1'b0;
      answer_not_ready <= 1'b0;
      answer_bad <= 1'b0;
    end else begin
      tap_index <= stage_frame[MODIFY_STAGE] ? tap_index + 1'b1 : '0;
      if (tap_first) begin
        answer_addressed <= frame_addressed;
        answer_write <= frame_write;
        answer_not_ready <= !(frame_issued && core_alive && idle);
        answer_bad <= frame_issued && core_alive && idle && answer_bad_address;
      end
    end
  end

  // Take the read data only once the synchronized answer toggle shows it held
  always_ff @(posedge clk_ring) begin
    if (tap_first && idle) begin
      answer_word <= answer_data;
    end
  end

  // Change the frame on its way out
  always_comb begin
    modified = stage_data[MODIFY_STAGE];
    if (stage_frame[MODIFY_STAGE]) begin
      if (tap_first) begin
        if (!frame_addressed) begin
          modified = stage_data[MODIFY_STAGE] - 1'b1;
        end
      end else if (answer_addressed) begin
        if (tap_index == 3'd1) begin
          modified = stage_data[MODIFY_STAGE] | BIT_ANSWERED;
          if (answer_not_ready) begin
            modified = modified | BIT_NOT_READY;
          end
          if (answer_bad) begin
            modified = modified | BIT_BAD_ADDRESS;
          end
        end else if (tap_index >= 3'd4 && !answer_write) begin
          if (answer_not_ready || answer_bad) begin
            modified = '0;
          end else begin
            modified = answer_word[8 * (7 - tap_index) +: 8];
          end
        end
      end
    end
  end

endmodule
