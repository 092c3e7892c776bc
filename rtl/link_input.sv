module link_input
  import eg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [ROW_BITS-1:0] link_data,
  input  logic [LINKS-1:0]    link_valid,
  input  logic [LINKS-1:0]    link_orbit,
  output logic [ROW_BITS-1:0] in_data,
  output logic [LINKS-1:0]    in_valid,
  output logic [LINKS-1:0]    in_orbit
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_orbit <= '0;
    end else begin
      in_valid <= link_valid;
      in_orbit <= link_orbit;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= link_data;
  end

endmodule
