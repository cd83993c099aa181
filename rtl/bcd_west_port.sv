// Request capture, replay buffer and issue register of one request port.
module bcd_west_port (
  input  logic        clk_tex,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        domain_ready,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [33:0] req_addr,
  input  logic [1:0]  req_format,
  input  logic [15:0] req_pos,
  input  logic [2:0]  format_enable,
  input  logic        granted,
  input  logic        rewind_valid,
  input  logic [4:0]  rewind_seq,
  input  logic [2:0]  rewind_slice,
  input  logic [3:0]  rewind_count,
  input  logic        retire,
  input  logic [31:0] install_view,   // four bits per slice
  output logic        issue_valid,
  output logic [2:0]  issue_slice,
  output logic [4:0]  issue_seq,
  output logic [33:0] issue_addr,
  output logic [1:0]  issue_format,
  output logic [15:0] issue_pos,
  output logic        conflict,
  output logic        bypass_valid,
  output logic [4:0]  bypass_seq
);

  // CAPTURE REGISTER
  // Accepted requests reach the replay buffer through this ungated port register, so the buffer
  // rows themselves can sit behind clock gates.
  logic [4:0]  tail;
  logic [4:0]  issue_ptr;
  logic [4:0]  retire_ptr;
  logic [4:0]  occupancy;
  logic        accept;
  logic        capture_valid;
  logic [4:0]  capture_seq;
  logic [33:0] capture_addr;
  logic [1:0]  capture_format;
  logic [15:0] capture_pos;

  assign accept = req_valid && req_ready;
  assign occupancy = tail - retire_ptr;

  always_ff @(posedge clk_tex) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
    end
  end

  always_ff @(posedge clk_tex) begin
    capture_seq <= tail;
    capture_addr <= req_addr;
    capture_format <= req_format;
    capture_pos <= req_pos;
  end

  // REPLAY BUFFER
  logic [15:0][51:0] buffer;

  for (genvar r = 0; r < 16; r++) begin : g_row
    logic        gated_clk;
    logic [51:0] row;

    bcd_clock_gate u_gate (
      .clk         (clk_tex),
      .enable      (capture_valid && (capture_seq[3:0] == 4'(r))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row <= {capture_pos, capture_format, capture_addr};
    end

    assign buffer[r] = row;
  end

  // One entry of margin keeps the ready register ahead of the accept.
  always_ff @(posedge clk_tex) begin
    if (!rst_n) begin
      tail <= '0;
      retire_ptr <= '0;
      req_ready <= 1'b0;
    end else begin
      if (accept) begin
        tail <= tail + 5'd1;
      end
      if (retire) begin
        retire_ptr <= retire_ptr + 5'd1;
      end
      req_ready <= domain_ready && (occupancy < 5'd15);
    end
  end

  // ISSUE REGISTER
  logic        held_valid;
  logic [4:0]  held_seq;
  logic [2:0]  held_slice;
  logic [33:0] held_addr;
  logic [1:0]  held_format;
  logic [15:0] held_pos;
  logic        held_bypass;
  logic [4:0]  fresh_ptr;
  logic [15:0] row_bypass;
  logic        first_issue;
  logic        load_bypass;
  logic        stopped;
  logic [2:0]  stop_slice;
  logic [3:0]  stop_count;
  logic        resume;
  logic        free;
  logic        load_buffer;
  logic        load_pins;
  logic [33:0] next_addr;
  logic [1:0]  next_format;
  logic [15:0] next_pos;

  // The format check is made as the register loads, which keeps it off the grant loop. A request
  // is classified at its first issue only: a replay keeps that class, so that a request that missed
  // in a slice goes back to that slice (interface specification, Slice ports).
  logic next_bypass;

  always_comb begin
    case (next_format)
      2'd0: next_bypass = !format_enable[0];
      2'd1: next_bypass = !format_enable[1];
      2'd2: next_bypass = !format_enable[2];
      default: next_bypass = 1'b1;
    endcase
  end

  assign first_issue = issue_ptr == fresh_ptr;
  assign load_bypass = first_issue ? next_bypass : row_bypass[issue_ptr[3:0]];

  assign issue_valid = held_valid && !held_bypass;
  assign issue_seq = held_seq;
  assign issue_slice = held_slice;
  assign issue_addr = held_addr;
  assign issue_format = held_format;
  assign issue_pos = held_pos;
  assign conflict = issue_valid && !granted;

  // Replay starts at the edge that sees the new install count.
  assign resume = install_view[4*stop_slice +: 4] != stop_count;
  assign free = !held_valid || held_bypass || granted;
  assign load_buffer = !rewind_valid && (!stopped || resume) && free && (issue_ptr != tail);
  assign load_pins = !rewind_valid && (!stopped || resume) && free && (issue_ptr == tail) && accept;

  // The newest request is still in the capture register for one cycle after its accept.
  logic        from_capture;
  logic [51:0] buffer_word;

  assign buffer_word = buffer[issue_ptr[3:0]];
  assign from_capture = capture_valid && (capture_seq == issue_ptr);

  always_comb begin
    if ((issue_ptr != tail) && from_capture) begin
      next_addr = capture_addr;
      next_format = capture_format;
      next_pos = capture_pos;
    end else if (issue_ptr != tail) begin
      next_addr = buffer_word[33:0];
      next_format = buffer_word[35:34];
      next_pos = buffer_word[51:36];
    end else begin
      next_addr = req_addr;
      next_format = req_format;
      next_pos = req_pos;
    end
  end

  always_ff @(posedge clk_tex) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      issue_ptr <= '0;
      fresh_ptr <= '0;
      stopped <= 1'b0;
      stop_slice <= '0;
      stop_count <= '0;
    end else if (rewind_valid) begin
      held_valid <= 1'b0;
      issue_ptr <= rewind_seq;
      stopped <= 1'b1;
      stop_slice <= rewind_slice;
      stop_count <= rewind_count;
    end else if (stopped && !resume) begin
      held_valid <= 1'b0;
    end else if (free) begin
      stopped <= 1'b0;
      held_valid <= load_buffer || load_pins;
      if (load_buffer || load_pins) begin
        issue_ptr <= issue_ptr + 5'd1;
      end
      if ((load_buffer || load_pins) && first_issue) begin
        fresh_ptr <= issue_ptr + 5'd1;
      end
    end
  end

  always_ff @(posedge clk_tex) begin
    if (load_buffer || load_pins) begin
      held_seq <= issue_ptr;
      held_addr <= next_addr;
      held_format <= next_format;
      held_pos <= next_pos;
      held_slice <= next_addr[2:0] ^ next_addr[11:9];
      held_bypass <= load_bypass;
    end
  end

  // The class of each request, kept from its first issue for its replays.
  always_ff @(posedge clk_tex) begin
    if ((load_buffer || load_pins) && first_issue) begin
      row_bypass[issue_ptr[3:0]] <= next_bypass;
    end
  end

  // BYPASS TOKEN
  // A reserved or disabled format leaves without a grant and is answered with zero texels.
  always_ff @(posedge clk_tex) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= held_valid && held_bypass;
    end
  end

  always_ff @(posedge clk_tex) begin
    bypass_seq <= held_seq;
  end

endmodule
