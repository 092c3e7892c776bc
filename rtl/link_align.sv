module link_align
  import eg_pkg::*;
(
  input  logic                clk,
  input  logic                write_clk,
  input  logic                storage_clk,
  input  logic                rst_n,
  input  logic                configured,
  input  logic [LINKS-1:0]    link_mask,
  input  logic [ROW_BITS-1:0] in_data,
  input  logic [LINKS-1:0]    in_valid,
  input  logic [LINKS-1:0]    in_orbit,
  output logic                pushing,
  output logic                row_request,
  output logic                aligned_valid,
  output logic [3:0]          aligned_row,
  output logic [ROW_BITS-1:0] aligned_data,
  output logic                aligned,
  output logic [15:0]         error_count
);

  logic [LINKS-1:0]      active;
  logic [LINKS-1:0]      push;
  logic [LINKS-1:0]      pop;
  logic [LINKS-1:0]      flush;
  logic [LINKS-1:0]      not_empty;
  logic [LINKS-1:0]      full;
  logic [LINKS-1:0]      full_push;
  logic [LINKS-1:0]      head_orbit;
  logic [ROW_BITS-1:0]   head_data;
  logic [ROW_BITS-1:0]   row_data;
  logic [LINKS-1:0]      mask_previous;
  logic [LINKS-1:0]      align_mask;
  logic                  searching;
  logic [3:0]            row_count;
  logic [1:0]            gap_count;
  logic                  any_active;
  logic                  all_present;
  logic                  all_orbit;
  logic                  any_orbit;
  logic                  unmasked;
  logic                  take_row;
  logic                  orbit_error;
  logic                  overflow_error;
  logic                  error;
  logic                  restart;
  logic                  row_pop;

  // link FIFOs
  assign active = configured ? ~align_mask : '0;

  // a link masked while aligned leaves at the next event boundary, so no event loses part of a link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_mask <= '1;
    end else if (searching || (row_count == 4'd0 && !take_row)) begin
      align_mask <= link_mask;
    end
  end

  for (genvar c = 0; c < LINKS; c++) begin : g_link
    assign push[c] = in_valid[c] && active[c];
    assign flush[c] = !active[c] || error || unmasked;
    assign pop[c] = active[c] && not_empty[c] && (take_row || (searching && !head_orbit[c]));
    assign full_push[c] = active[c] && push[c] && full[c] && !(searching && !head_orbit[c]);

    link_fifo u_fifo (
      .clk         (clk),
      .storage_clk (storage_clk),
      .rst_n       (rst_n),
      .flush       (flush[c]),
      .push        (push[c]),
      .push_word   ({in_orbit[c], in_data[c*TOWER_BITS +: TOWER_BITS]}),
      .pop         (pop[c]),
      .head_word   ({head_orbit[c], head_data[c*TOWER_BITS +: TOWER_BITS]}),
      .not_empty   (not_empty[c]),
      .full        (full[c])
    );

    assign row_data[c*TOWER_BITS +: TOWER_BITS] = (take_row && active[c]) ? head_data[c*TOWER_BITS +: TOWER_BITS] : '0;
  end

  // the FIFO storage clock runs while any link pushes
  assign pushing = |push;

  // row decision
  assign any_active = |active;
  assign all_present = &(not_empty | ~active);
  assign all_orbit = &((not_empty & head_orbit) | ~active);
  assign any_orbit = |(active & not_empty & head_orbit);
  assign unmasked = |(mask_previous & ~link_mask);

  assign take_row = any_active && (searching ? all_orbit : (gap_count == 2'd0 && all_present));

  // row 0 needs all or none of the links marked, every other row none
  assign orbit_error = !searching && take_row && (row_count == 4'd0 ? (any_orbit && !all_orbit) : any_orbit);
  // A full FIFO is never empty, so its head leaves exactly when a row is taken or the search
  // drops a word. The take_row term of an overflow is therefore applied after the reduction over
  // links, which keeps one 20-link reduction off the path from the FIFO heads to their pointers.
  assign overflow_error = !take_row && |full_push;
  assign error = orbit_error || overflow_error;
  assign restart = error || unmasked || !any_active;
  assign row_pop = take_row && !restart;

  // the row data and the write clock gate skip the error terms to stay off the long path, because aligned_valid alone marks a row
  assign row_request = take_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_previous <= '0;
      searching <= 1'b1;
      row_count <= '0;
      gap_count <= '0;
    end else begin
      mask_previous <= link_mask;
      if (restart) begin
        searching <= 1'b1;
        row_count <= '0;
        gap_count <= '0;
      end else if (row_pop) begin
        searching <= 1'b0;
        row_count <= row_count + 4'd1;
        if (row_count == 4'd15) begin
          gap_count <= 2'd2;
        end
      end else if (gap_count != 2'd0) begin
        gap_count <= gap_count - 2'd1;
      end
    end
  end

  // error count, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (error && error_count != 16'hFFFF) begin
      error_count <= error_count + 16'd1;
    end
  end

  // aligned row register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      aligned_row <= '0;
    end else begin
      aligned_valid <= row_pop;
      aligned_row <= row_count;
    end
  end

  // the data half sits on the buffer write clock, which runs whenever a row is requested
  always_ff @(posedge write_clk) begin
    aligned_data <= row_data;
  end

  assign aligned = !searching;

endmodule
