// APB register file

module nbu_apb_regs (
  input pclk,
  input preset,
  input clk,
  input rst,
  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output apb_pready,
  output apb_pslverr,
  input status_idle,
  input status_isolated,
  input status_bist_running,
  input status_bist_done,
  input [1:0] status_loaded,
  input status_build_waiting,
  input [12:0] bist_pass,
  input [12:0] bist_fail,
  input ctu_built,
  input [3:0] words_served,
  input late_written,
  input [3:0] releases_ignored,
  input [3:0] errors_sent,
  output bist_start
);

  // Word addresses
  localparam [9:0] ADDRESS_ID = 10'h000;
  localparam [9:0] ADDRESS_CTRL = 10'h001;
  localparam [9:0] ADDRESS_STATUS = 10'h002;
  localparam [9:0] ADDRESS_CTU_COUNT = 10'h004;
  localparam [9:0] ADDRESS_WORD_COUNT = 10'h005;
  localparam [9:0] ADDRESS_LATE_COUNT = 10'h006;
  localparam [9:0] ADDRESS_DOUBLE_RELEASE = 10'h007;
  localparam [9:0] ADDRESS_ERROR_COUNT = 10'h008;
  localparam [9:0] ADDRESS_BIST_PASS = 10'h009;
  localparam [9:0] ADDRESS_BIST_FAIL = 10'h00A;

  localparam [31:0] ID_VALUE = 32'h4E42_5501;

  // pclk side
  reg request_q;
  reg [9:0] held_address_q;
  reg held_write_q;
  reg [1:0] held_wdata_q;
  reg pready_q;
  reg [31:0] prdata_q;
  reg pslverr_q;
  wire acknowledge_sync;
  wire start_request;

  // clk side
  wire request_sync;
  wire handle;
  reg acknowledge_q;
  reg [31:0] response_data_q;
  reg response_error_q;
  reg bist_start_q;
  reg [31:0] read_data;
  reg readable;
  wire ctrl_write;
  wire bist_refused;
  wire ctrl_commit;
  wire clear_counters;
  wire access_error;
  reg [31:0] ctu_count_q;
  reg [31:0] word_count_q;
  reg [31:0] late_count_q;
  reg [31:0] double_release_q;
  reg [31:0] error_count_q;

  // Raise the request from the setup phase, once the last acknowledge has fallen, and
  // complete it in the access phase
  assign start_request = apb_psel & ~request_q & ~pready_q & ~acknowledge_sync & ~preset;

  always @(posedge pclk) begin
    if (preset) begin
      request_q <= 1'b0;
      pready_q <= 1'b0;
      prdata_q <= 32'd0;
      pslverr_q <= 1'b0;
    end else if (start_request) begin
      request_q <= 1'b1;
      pready_q <= 1'b0;
      prdata_q <= 32'd0;
      pslverr_q <= 1'b0;
    end else if (request_q & acknowledge_sync & apb_penable) begin
      request_q <= 1'b0;
      pready_q <= 1'b1;
      prdata_q <= response_data_q;
      pslverr_q <= response_error_q;
    end else begin
      pready_q <= 1'b0;
      prdata_q <= 32'd0;
      pslverr_q <= 1'b0;
    end
  end

  // Hold the access for the core side while the request is up.
  // These registers have no reset, because the core side can still be sampling them for a
  // few clk cycles after preset drops the request.
  always @(posedge pclk) begin
    if (start_request) begin
      held_address_q <= apb_paddr[11:2];
      held_write_q <= apb_pwrite;
      held_wdata_q <= apb_pwdata[1:0];
    end
  end

  // Reset to 1 so that no request starts before the true acknowledge level has arrived
  nbu_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst(preset),
    .d(acknowledge_q),
    .q(acknowledge_sync)
  );

  // Leave the request synchronizer out of the core reset, so that an acknowledge that is
  // already up during rst falls only after the request does
  nbu_sync #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(request_q),
    .q(request_sync)
  );

  assign handle = request_sync & ~acknowledge_q & ~rst;

  // Decode the held access
  always @(*) begin
    read_data = 32'd0;
    readable = 1'b1;
    case (held_address_q)
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_STATUS: read_data = {25'd0, status_build_waiting, status_loaded, status_bist_done, status_bist_running, status_isolated, status_idle};
      ADDRESS_CTU_COUNT: read_data = ctu_count_q;
      ADDRESS_WORD_COUNT: read_data = word_count_q;
      ADDRESS_LATE_COUNT: read_data = late_count_q;
      ADDRESS_DOUBLE_RELEASE: read_data = double_release_q;
      ADDRESS_ERROR_COUNT: read_data = error_count_q;
      ADDRESS_BIST_PASS: read_data = {19'd0, bist_pass};
      ADDRESS_BIST_FAIL: read_data = {19'd0, bist_fail};
      default: readable = 1'b0;
    endcase
  end

  assign ctrl_write = held_write_q & (held_address_q == ADDRESS_CTRL);
  assign bist_refused = ctrl_write & held_wdata_q[1] & ~status_idle;
  assign ctrl_commit = handle & ctrl_write & ~bist_refused;
  assign clear_counters = ctrl_commit & held_wdata_q[0];
  assign access_error = held_write_q ? (~ctrl_write | bist_refused) : ~readable;

  // Acknowledge after the access; during rst the acknowledge can only fall
  always @(posedge clk) begin
    if (rst) begin
      acknowledge_q <= acknowledge_q & request_sync;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  // Hold the response while the acknowledge is up.
  // No reset here, because the pclk side can still be sampling it when rst rises.
  always @(posedge clk) begin
    if (handle) begin
      response_data_q <= (held_write_q | access_error) ? 32'd0 : read_data;
      response_error_q <= access_error;
    end
  end

  // Pulse the BIST start
  always @(posedge clk) begin
    if (rst) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= ctrl_commit & held_wdata_q[1];
    end
  end

  // Count events
  always @(posedge clk) begin
    if (rst) begin
      ctu_count_q <= 32'd0;
      word_count_q <= 32'd0;
      late_count_q <= 32'd0;
      double_release_q <= 32'd0;
      error_count_q <= 32'd0;
    end else if (clear_counters) begin
      ctu_count_q <= 32'd0;
      word_count_q <= 32'd0;
      late_count_q <= 32'd0;
      double_release_q <= 32'd0;
      error_count_q <= 32'd0;
    end else begin
      ctu_count_q <= ctu_count_q + {31'd0, ctu_built};
      word_count_q <= word_count_q + {28'd0, words_served};
      late_count_q <= late_count_q + {31'd0, late_written};
      double_release_q <= double_release_q + {28'd0, releases_ignored};
      error_count_q <= error_count_q + {28'd0, errors_sent};
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign bist_start = bist_start_q;

endmodule
