module issue_sequencer #(
  parameter int TRANSPOSE_DEPTH = 16
) (
  input  logic       clk,
  input  logic       reset,

  input  logic       checking,
  input  logic       issue_enable,
  input  logic       skid_half,
  output logic       pick_enable,
  output logic       read_ok_direct,
  output logic       read_ok_transposed,
  output logic       active,
  output logic [4:0] active_tag,
  output logic       finish,
  input  logic       pick_valid,
  input  logic       pick_read,
  input  logic       pick_final,
  input  logic [4:0] pick_tag,
  input  logic       pick_generation,
  input  logic       pick_buffer,
  input  logic [7:0] pick_base_row,
  input  logic [7:0] pick_row_count,
  input  logic       pick_transposed,
  input  logic       pick_release,
  input  logic [1:0] pick_passes,
  output logic       rd_valid,
  output logic       rd_buffer,
  output logic [7:0] rd_row,
  output logic       rd_transposed,
  output logic       rd_pass,
  output logic       release_valid,
  output logic [5:0] release_tag
);

  localparam int BLOCK_READS = 16 / TRANSPOSE_DEPTH;
  localparam int GAP_WIDTH = $clog2(TRANSPOSE_DEPTH + 1);
  localparam logic LAST_PASS = 1'(BLOCK_READS - 1);

  // active chunk
  logic                 started_q;
  logic                 generation_q;
  logic                 buffer_q;
  logic                 transposed_q;
  logic                 release_q;
  logic [7:0]           base_row_q;
  logic [7:0]           last_offset_q;
  logic [7:0]           row_q;
  logic [7:0]           offset_q;
  logic                 pass_q;
  logic [1:0]           passes_left_q;

  // read slots
  logic [GAP_WIDTH-1:0] gap_q;
  logic [1:0]           slot_q;
  logic                 issue_enable_q;

  logic       sweep_end;
  logic       block_end;
  logic [7:0] next_row;
  logic [7:0] next_offset;
  logic       next_pass;
  logic [1:0] next_passes_left;
  logic       next_final;
  logic       skid_slot;
  logic       read_now;
  logic       read_transposed;

  // position of the next read
  assign sweep_end = offset_q == last_offset_q && (!transposed_q || pass_q == LAST_PASS);
  assign block_end = transposed_q && offset_q[3:0] == 4'hf;

  always_comb begin
    next_row = row_q;
    next_offset = offset_q;
    next_pass = pass_q;
    next_passes_left = passes_left_q;
    if (started_q) begin
      if (sweep_end) begin
        next_row = base_row_q;
        next_offset = '0;
        next_pass = 1'b0;
        next_passes_left = passes_left_q - 2'd1;
      end else if (block_end && pass_q != LAST_PASS) begin
        next_row = {row_q[7:4], 4'h0};
        next_offset = {offset_q[7:4], 4'h0};
        next_pass = pass_q + 1'b1;
      end else begin
        next_row = row_q + 8'd1;
        next_offset = offset_q + 8'd1;
        if (block_end) begin
          next_pass = 1'b0;
        end
      end
    end
  end

  assign next_final = next_offset == last_offset_q && (!transposed_q || next_pass == LAST_PASS) && next_passes_left == 2'd0;

  // one slot in four stays empty for writes, and direct reads wait for the transpose array to drain
  assign skid_slot = skid_half && slot_q == 2'd3;
  assign read_ok_transposed = !skid_slot;
  assign read_ok_direct = !skid_slot && gap_q == '0;

  assign read_now = active && (transposed_q ? read_ok_transposed : read_ok_direct);
  assign finish = read_now && next_final;
  assign pick_enable = issue_enable_q && !active;
  assign read_transposed = active ? (read_now && transposed_q) : (pick_read && pick_transposed);

  // the enable crosses the strip from the register block, so it ends in a register here
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_enable_q <= 1'b1;
    end else begin
      issue_enable_q <= issue_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      if (read_now) begin
        row_q <= next_row;
        offset_q <= next_offset;
        pass_q <= next_pass;
        passes_left_q <= next_passes_left;
      end
    end else if (pick_valid) begin
      active_tag <= pick_tag;
      generation_q <= pick_generation;
      buffer_q <= pick_buffer;
      transposed_q <= pick_transposed;
      release_q <= pick_release;
      base_row_q <= pick_base_row;
      last_offset_q <= pick_row_count;
      row_q <= pick_base_row;
      offset_q <= '0;
      pass_q <= 1'b0;
      passes_left_q <= pick_passes;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      started_q <= 1'b0;
    end else if (active) begin
      started_q <= started_q || read_now;
      active <= !finish;
    end else begin
      started_q <= pick_read;
      active <= pick_valid && !pick_final;
    end
  end

  // read broadcast
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
      rd_buffer <= 1'b0;
      rd_row <= '0;
      rd_transposed <= 1'b0;
      rd_pass <= 1'b0;
    end else if (active) begin
      rd_valid <= read_now;
      rd_buffer <= buffer_q;
      rd_row <= next_row;
      rd_transposed <= transposed_q;
      rd_pass <= next_pass;
    end else begin
      rd_valid <= pick_read;
      rd_buffer <= pick_buffer;
      rd_row <= pick_base_row;
      rd_transposed <= pick_transposed;
      rd_pass <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_q <= '0;
      slot_q <= '0;
    end else begin
      // the counter waits at the write slot while skid_half is low, so that
      // the first cycle in which skid_half is seen leaves its slot empty
      if (skid_half || slot_q != 2'd3) begin
        slot_q <= slot_q + 2'd1;
      end
      if (read_transposed) begin
        gap_q <= GAP_WIDTH'(TRANSPOSE_DEPTH);
      end else if (gap_q != '0) begin
        gap_q <= gap_q - 1'b1;
      end
    end
  end

  // release report
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_tag <= '0;
    end else begin
      release_valid <= (finish && release_q) || (pick_final && pick_release);
      if (finish) begin
        release_tag <= {generation_q, active_tag};
      end else if (pick_final) begin
        release_tag <= {pick_generation, pick_tag};
      end
    end
  end

  no_read_in_write_slot: assert property (@(posedge clk) disable iff (reset || !checking)
    (skid_half && slot_q == 2'd3) |=> !rd_valid);

endmodule
