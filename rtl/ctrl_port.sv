module ctrl_port
  import eg_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ctrl_req,
  input  logic                      ctrl_write,
  input  logic [7:0]                ctrl_addr,
  input  logic [15:0]               ctrl_wdata,
  output logic                      ctrl_ack,
  output logic [15:0]               ctrl_rdata,
  output logic [THRESHOLD_BITS-1:0] staged_threshold,
  output logic [FRACTION_BITS-1:0]  staged_fraction,
  output logic [LINKS-1:0]          staged_mask,
  output logic [3:0]                staged_delay,
  output logic                      commit,
  input  logic                      commit_busy,
  input  logic                      core_ready,
  input  logic [1:0]                align_status,
  input  logic [15:0]               align_errors,
  input  logic [15:0]               events_written
);

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CONTROL_STATUS = 8'h01;
  localparam logic [7:0] ADDR_COMMIT         = 8'h02;
  localparam logic [7:0] ADDR_SEED_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_ISO_FRACTION   = 8'h05;
  localparam logic [7:0] ADDR_LINK_MASK_LOW  = 8'h06;
  localparam logic [7:0] ADDR_LINK_MASK_HIGH = 8'h07;
  localparam logic [7:0] ADDR_READ_DELAY     = 8'h08;
  localparam logic [7:0] ADDR_ALIGN_STATUS   = 8'h10;
  localparam logic [7:0] ADDR_ALIGN_ERRORS   = 8'h11;
  localparam logic [7:0] ADDR_EVENTS_WRITTEN = 8'h12;

  localparam logic [15:0] ID_VALUE = 16'hE6F1;

  logic        access;
  logic        write_access;
  logic [15:0] read_value;

  assign access = ctrl_req && !ctrl_ack;
  assign write_access = access && ctrl_write;
  assign commit = write_access && ctrl_addr == ADDR_COMMIT;

  always_comb begin
    read_value = '0;
    case (ctrl_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CONTROL_STATUS: read_value = {14'd0, core_ready, commit_busy};
      ADDR_SEED_THRESHOLD: read_value = 16'(staged_threshold);
      ADDR_ISO_FRACTION:   read_value = 16'(staged_fraction);
      ADDR_LINK_MASK_LOW:  read_value = staged_mask[15:0];
      ADDR_LINK_MASK_HIGH: read_value = 16'(staged_mask[LINKS-1:16]);
      ADDR_READ_DELAY:     read_value = 16'(staged_delay);
      ADDR_ALIGN_STATUS:   read_value = 16'(align_status);
      ADDR_ALIGN_ERRORS:   read_value = align_errors;
      ADDR_EVENTS_WRITTEN: read_value = events_written;
      default:             read_value = '0;
    endcase
  end

  // four-phase handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_ack <= 1'b0;
      ctrl_rdata <= '0;
    end else if (access) begin
      ctrl_ack <= 1'b1;
      ctrl_rdata <= ctrl_write ? '0 : read_value;
    end else if (!ctrl_req) begin
      ctrl_ack <= 1'b0;
      ctrl_rdata <= '0;
    end
  end

  // staged registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_threshold <= 12'h010;
      staged_fraction <= 8'h20;
      staged_mask <= '0;
      staged_delay <= '0;
    end else if (write_access) begin
      case (ctrl_addr)
        ADDR_SEED_THRESHOLD: staged_threshold <= ctrl_wdata[THRESHOLD_BITS-1:0];
        ADDR_ISO_FRACTION:   staged_fraction <= ctrl_wdata[FRACTION_BITS-1:0];
        ADDR_LINK_MASK_LOW:  staged_mask[15:0] <= ctrl_wdata;
        ADDR_LINK_MASK_HIGH: staged_mask[LINKS-1:16] <= ctrl_wdata[LINKS-17:0];
        ADDR_READ_DELAY:     staged_delay <= ctrl_wdata[3:0];
        default:             ;
      endcase
    end
  end

endmodule
