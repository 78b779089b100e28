// Core-domain registers behind the ring. A request from the ring node arrives through a synchronizer and is served
// on its rising edge, and the acknowledge is simply the synchronized request one cycle later, so every request is
// served exactly once. The acknowledge and the read data have no reset: a core reset must not break a handshake in
// progress, and the ring node samples the read data while the acknowledge is high.
module ring_regs (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        request,
  input  logic [6:0]  request_address,
  input  logic [7:0]  request_data,
  input  logic        request_write,
  output logic        acknowledge,
  output logic [7:0]  read_data,
  output logic [15:0] cfg_snr,
  output logic [3:0]  cfg_lane_enable,
  input  logic [8:0]  stat_queue_level,
  input  logic [3:0]  stat_lanes_busy,
  input  logic [15:0] stat_frames,
  input  logic [15:0] stat_invalid_frames
);

  localparam logic [7:0] ID_VALUE = 8'hBD;
  localparam logic [15:0] SNR_RESET = 16'h7F20;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CTRL = 7'h01;
  localparam logic [6:0] ADDRESS_SNR_LO = 7'h02;
  localparam logic [6:0] ADDRESS_SNR_HI = 7'h03;
  localparam logic [6:0] ADDRESS_STATUS_LO = 7'h04;
  localparam logic [6:0] ADDRESS_STATUS_HI = 7'h05;
  localparam logic [6:0] ADDRESS_FRAMES_LO = 7'h06;
  localparam logic [6:0] ADDRESS_FRAMES_HI = 7'h07;
  localparam logic [6:0] ADDRESS_INVALID_LO = 7'h08;
  localparam logic [6:0] ADDRESS_INVALID_HI = 7'h09;

  logic       request_synced;
  logic       strobe;
  logic       write_strobe;
  logic       gated_clk;
  logic [7:0] snr_low_held;
  logic [7:0] status_high;
  logic [7:0] frames_high;
  logic [7:0] invalid_high;
  logic [7:0] read_value;
  logic [15:0] status;

  // Request crossing
  sync_ff #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_synced)
  );

  always_ff @(posedge core_clk) begin
    acknowledge <= request_synced;
  end

  assign strobe = request_synced && !acknowledge;
  assign write_strobe = strobe && request_write;

  // Read multiplexer
  assign status = {stat_lanes_busy, 3'b000, stat_queue_level};

  always_comb begin
    case (request_address)
      ADDRESS_ID:         read_value = ID_VALUE;
      ADDRESS_CTRL:       read_value = {4'h0, cfg_lane_enable};
      ADDRESS_SNR_LO:     read_value = cfg_snr[7:0];
      ADDRESS_SNR_HI:     read_value = cfg_snr[15:8];
      ADDRESS_STATUS_LO:  read_value = status[7:0];
      ADDRESS_STATUS_HI:  read_value = status_high;
      ADDRESS_FRAMES_LO:  read_value = stat_frames[7:0];
      ADDRESS_FRAMES_HI:  read_value = frames_high;
      ADDRESS_INVALID_LO: read_value = stat_invalid_frames[7:0];
      ADDRESS_INVALID_HI: read_value = invalid_high;
      default:            read_value = 8'h00;
    endcase
  end

  // Register bank
  clk_gate u_bank_gate (
    .clk         (core_clk),
    .enable      (strobe || core_rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (strobe) begin
      read_data <= read_value;
    end
  end

  // Writes during a core reset are answered but lost, because the reset takes priority
  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      cfg_lane_enable <= 4'hF;
      cfg_snr <= SNR_RESET;
      snr_low_held <= SNR_RESET[7:0];
      status_high <= 8'h00;
      frames_high <= 8'h00;
      invalid_high <= 8'h00;
    end else if (strobe) begin
      if (write_strobe && request_address == ADDRESS_CTRL) begin
        cfg_lane_enable <= request_data[3:0];
      end
      if (write_strobe && request_address == ADDRESS_SNR_LO) begin
        snr_low_held <= request_data;
      end
      if (write_strobe && request_address == ADDRESS_SNR_HI) begin
        cfg_snr <= {request_data, snr_low_held};
      end
      if (!request_write && request_address == ADDRESS_STATUS_LO) begin
        status_high <= status[15:8];
      end
      if (!request_write && request_address == ADDRESS_FRAMES_LO) begin
        frames_high <= stat_frames[15:8];
      end
      if (!request_write && request_address == ADDRESS_INVALID_LO) begin
        invalid_high <= stat_invalid_frames[15:8];
      end
    end
  end

endmodule
