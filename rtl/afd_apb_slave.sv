// APB slave

module afd_apb_slave
  import afd_pkg::*;
(
  input  logic              pclk,
  input  logic              rst,
  input  logic [ADDR_W-1:0] apb_paddr,
  input  logic              apb_psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic              apb_penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              apb_pwrite,
  input  logic [DATA_W-1:0] apb_pwdata,
  output logic [DATA_W-1:0] apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              req,
  output logic [ADDR_W-1:0] request_address,
  output logic              request_write,
  output logic [DATA_W-1:0] request_wdata,
  input  logic              ack,
  input  logic              ack_error,
  input  logic [DATA_W-1:0] ack_rdata
);

  logic start;
  logic finish;

  // Take a transfer in either phase once the previous handshake is back at idle
  // The access phase counts too, so a transfer whose setup phase met a busy handshake or the end of the APB
  // reset is still taken.
  assign start = apb_psel & ~req & ~apb_pready & ~ack;
  assign finish = req & ack;

  // Hold the request
  always_ff @(posedge pclk) begin
    if (start) begin
      request_address <= apb_paddr;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // Raise the request and complete the transfer on the acknowledge
  always_ff @(posedge pclk) begin
    if (rst) begin
      req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end else if (finish) begin
        req <= 1'b0;
      end
      apb_pready <= finish;
      apb_pslverr <= finish & ack_error;
      if (finish) begin
        apb_prdata <= ack_rdata;
      end
    end
  end

endmodule
