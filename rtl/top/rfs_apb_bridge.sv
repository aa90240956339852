// APB slave on pclk and its register access on clk, joined by a four-phase request and acknowledge.
module rfs_apb_bridge (
  // APB HALF
  input  logic        pclk,
  input  logic        apb_reset_sync_n,
  input  logic        bridge_reset_n,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE HALF
  input  logic        clk,
  input  logic        top_reset_n,
  output logic        reg_write_enable,
  output logic [11:2] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_address_error
);

  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        request_sync;

  // APB HALF

  logic        awaiting_release;
  logic        ready;
  logic        start;
  logic [11:2] apb_address;
  logic [31:0] apb_write_data;
  logic        apb_write;
  logic [31:0] response_data;
  logic        response_error;

  rfs_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A new request waits until the acknowledge of the previous one has fallen. The capture
  // below has no reset and only the rise of the request sees the synchronizer, so a setup
  // phase cut by presetn raises no request, and a request never carries another access's
  // address, data or direction.
  assign start = apb_psel & ~request & ~awaiting_release & ~acknowledge_sync;

  // access capture, held while the handshake is open
  always_ff @(posedge pclk) begin
    if (start) begin
      apb_address    <= apb_paddr;
      apb_write_data <= apb_pwdata;
      apb_write      <= apb_pwrite;
    end
  end

  // handshake and response
  always_ff @(posedge pclk) begin
    if (!bridge_reset_n) begin
      request          <= 1'b0;
      awaiting_release <= 1'b0;
      ready            <= 1'b0;
      apb_pslverr      <= 1'b0;
      apb_prdata       <= '0;
    end else begin
      ready <= 1'b0;
      if (start) begin
        request <= apb_reset_sync_n;
      end else if (request && acknowledge_sync) begin
        request          <= 1'b0;
        awaiting_release <= 1'b1;
        ready            <= 1'b1;
        apb_prdata       <= response_data;
        apb_pslverr      <= response_error;
      end else if (awaiting_release && !acknowledge_sync) begin
        awaiting_release <= 1'b0;
      end
    end
  end

  assign apb_pready = ready & apb_reset_sync_n;

  // CORE HALF

  logic request_seen;
  logic capture;
  logic perform;
  logic no_effect;
  logic core_write;

  rfs_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The acknowledge has no reset, so it follows the request through a core reset too.
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
    acknowledge  <= request_seen;
  end

  assign capture = request_sync & ~request_seen;
  assign perform = request_seen & ~acknowledge;

  always_ff @(posedge clk) begin
    if (capture) begin
      reg_address    <= apb_address;
      reg_write_data <= apb_write_data;
      core_write     <= apb_write;
    end
  end

  // Only the registered reset selects, so the 33 response flops and the write enable share one
  // decision. An access performed on the first edge after rst_n falls completes normally, and
  // the reset clears what it wrote.
  assign no_effect        = ~top_reset_n;
  assign reg_write_enable = perform & core_write & ~no_effect;

  // response, held until the next rising acknowledge
  always_ff @(posedge clk) begin
    if (perform) begin
      response_data  <= no_effect ? '0 : reg_read_data;
      response_error <= no_effect | reg_address_error;
    end
  end

endmodule
