module aloe_registers #(
  parameter int DIRECTIONS = 8
) (
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    pix_clk,
  input  logic                    pix_rst_n,
  input  logic                    reg_rst_pin_n,
  input  logic                    pix_rst_pin_n,
  input  logic                    test_mode,
  input  logic                    scan_en,

  // register port
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // pixel domain
  output aloe_dms_pkg::settings_t pix_settings,
  input  logic                    count_frame_done,
  input  logic                    count_framing_error,
  input  logic                    count_raw_discard,
  input  logic                    count_map_miss,
  input  logic                    count_vector_miss,
  input  logic                    count_map_drop
);

  localparam logic [7:0] ADDRESS_ID        = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL   = 8'h01;
  localparam logic [7:0] ADDRESS_GEOMETRY  = 8'h02;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_FRAMES    = 8'h04;
  localparam logic [7:0] ADDRESS_MISSES    = 8'h05;
  localparam logic [7:0] ADDRESS_DROPS     = 8'h06;
  localparam logic [7:0] ADDRESS_STATUS    = 8'h07;

  localparam logic [31:0] ID_VALUE = {16'hA10D, 8'(DIRECTIONS), 8'd2};

  localparam logic [11:0] WIDTH_MIN  = 12'd64;
  localparam logic [11:0] WIDTH_MAX  = 12'd2048;
  localparam logic [11:0] HEIGHT_MIN = 12'd8;
  localparam logic [11:0] HEIGHT_MAX = 12'd2048;

  localparam int COUNTERS     = 6;
  localparam int STATUS_BITS  = 16 * COUNTERS;

  localparam aloe_dms_pkg::settings_t SETTINGS_RESET = aloe_dms_pkg::SETTINGS_RESET;

  // other domain's reset, seen in each domain
  logic pix_reset_seen_n;
  logic reg_reset_seen_n;

  aloe_reset_sync u_pix_reset_seen (
    .clk       (reg_clk),
    .rst_pin_n (pix_rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (pix_reset_seen_n)
  );

  aloe_reset_sync u_reg_reset_seen (
    .clk       (pix_clk),
    .rst_pin_n (reg_rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (reg_reset_seen_n)
  );

  // The pin asserts each of those at once, at any point of the cycle, so each
  // is registered once more in the clock that uses it: every register that it
  // enables, clears or selects then sees one value, which changes only at that
  // clock's rising edge. Only the two flops below take the unregistered nets.
  logic pix_reset_sampled_n;
  logic reg_reset_sampled_n;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      pix_reset_sampled_n <= 1'b0;
    end else begin
      pix_reset_sampled_n <= pix_reset_seen_n;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      reg_reset_sampled_n <= 1'b0;
    end else begin
      reg_reset_sampled_n <= reg_reset_seen_n;
    end
  end

  // port capture
  logic        port_request;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_write_data;
  logic        request_last;
  logic        accepted;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_request    <= 1'b0;
      port_write      <= 1'b0;
      port_address    <= '0;
      port_write_data <= '0;
      request_last    <= 1'b0;
      accepted        <= 1'b0;
    end else begin
      port_request    <= reg_req;
      port_write      <= reg_write;
      port_address    <= reg_addr;
      port_write_data <= reg_wdata;
      request_last    <= port_request;
      accepted        <= port_request && !request_last;
    end
  end

  // access decode
  logic write_strobe;
  logic read_strobe;
  logic control_write;
  logic geometry_write;
  logic threshold_write;
  logic settings_write;

  assign write_strobe    = accepted && port_write;
  assign read_strobe     = accepted && !port_write;
  assign control_write   = write_strobe && port_address == ADDRESS_CONTROL;
  assign geometry_write  = write_strobe && port_address == ADDRESS_GEOMETRY;
  assign threshold_write = write_strobe && port_address == ADDRESS_THRESHOLD;
  assign settings_write  = control_write || geometry_write || threshold_write;

  // control register
  logic       map_en;
  logic       left_en;
  logic       map_out_en;
  logic [1:0] bayer;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      map_en     <= SETTINGS_RESET.map_en;
      left_en    <= SETTINGS_RESET.left_en;
      map_out_en <= SETTINGS_RESET.map_out_en;
      bayer      <= SETTINGS_RESET.bayer;
    end else if (control_write) begin
      map_en     <= port_write_data[0];
      left_en    <= port_write_data[1];
      map_out_en <= port_write_data[2];
      bayer      <= port_write_data[5:4];
    end
  end

  // geometry register
  logic [11:2] width;
  logic [11:0] height;
  logic [11:0] width_rounded;
  logic [11:2] width_written;
  logic [11:0] height_field;
  logic [11:0] height_written;

  assign width_rounded = {port_write_data[11:2], 2'b00};
  assign height_field  = port_write_data[27:16];

  always_comb begin
    if (width_rounded < WIDTH_MIN) begin
      width_written = WIDTH_MIN[11:2];
    end else if (width_rounded > WIDTH_MAX) begin
      width_written = WIDTH_MAX[11:2];
    end else begin
      width_written = width_rounded[11:2];
    end
    if (height_field < HEIGHT_MIN) begin
      height_written = HEIGHT_MIN;
    end else if (height_field > HEIGHT_MAX) begin
      height_written = HEIGHT_MAX;
    end else begin
      height_written = height_field;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      width  <= SETTINGS_RESET.width[11:2];
      height <= SETTINGS_RESET.height;
    end else if (geometry_write) begin
      width  <= width_written;
      height <= height_written;
    end
  end

  // threshold register
  logic [15:0] t_map;
  logic [15:0] t_left;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      t_map  <= SETTINGS_RESET.t_map;
      t_left <= SETTINGS_RESET.t_left;
    end else if (threshold_write) begin
      t_map  <= port_write_data[15:0];
      t_left <= port_write_data[31:16];
    end
  end

  aloe_dms_pkg::settings_t settings;

  assign settings = '{
    t_left:     t_left,
    t_map:      t_map,
    height:     height,
    width:      {width, 2'b00},
    bayer:      bayer,
    map_out_en: map_out_en,
    left_en:    left_en,
    map_en:     map_en
  };

  // status copies
  logic                   status_arrived;
  logic [STATUS_BITS-1:0] status_hold;
  logic [STATUS_BITS-1:0] status_copy;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      status_copy <= '0;
    end else if (!pix_reset_sampled_n) begin
      status_copy <= '0;
    end else if (status_arrived) begin
      status_copy <= status_hold;
    end
  end

  // read data
  logic        settings_pending;
  logic        settings_busy;
  logic [31:0] read_data;

  always_comb begin
    case (port_address)
      ADDRESS_ID:        read_data = ID_VALUE;
      ADDRESS_CONTROL:   read_data = {26'd0, bayer, 1'b0, map_out_en, left_en, map_en};
      ADDRESS_GEOMETRY:  read_data = {4'd0, height, 4'd0, width, 2'b00};
      ADDRESS_THRESHOLD: read_data = {t_left, t_map};
      ADDRESS_FRAMES:    read_data = status_copy[31:0];
      ADDRESS_MISSES:    read_data = status_copy[63:32];
      ADDRESS_DROPS:     read_data = status_copy[95:64];
      ADDRESS_STATUS:    read_data = {31'd0, settings_pending | settings_busy};
      default:           read_data = '0;
    endcase
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= accepted;
      reg_rdata <= read_strobe ? read_data : '0;
    end
  end

  // synchronizer refill after the register reset
  logic [2:0] reg_refill;
  logic       reg_ready;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_refill <= '0;
    end else begin
      reg_refill <= {reg_refill[1:0], 1'b1};
    end
  end

  assign reg_ready = reg_refill[2];

  // settings transfer, register side
  logic                    settings_request;
  logic                    settings_ack;
  logic                    settings_ack_reg;
  logic                    settings_ack_last;
  logic                    settings_done;
  logic                    settings_start;
  logic                    settings_hold_clk;
  aloe_dms_pkg::settings_t settings_hold;

  aloe_sync u_settings_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (settings_ack),
    .q     (settings_ack_reg)
  );

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      settings_ack_last <= 1'b0;
    end else begin
      settings_ack_last <= settings_ack_reg;
    end
  end

  assign settings_done  = settings_busy && settings_ack_reg != settings_ack_last;
  assign settings_start = reg_ready && pix_reset_sampled_n && settings_pending && (!settings_busy || settings_done);

  // a register reset leaves the reset values pending, and a pixel reset the current ones
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      settings_request <= 1'b0;
      settings_pending <= 1'b1;
      settings_busy    <= 1'b0;
    end else begin
      if (settings_start) begin
        settings_request <= !settings_request;
      end
      if (settings_write || !pix_reset_sampled_n) begin
        settings_pending <= 1'b1;
      end else if (settings_start) begin
        settings_pending <= 1'b0;
      end
      if (!pix_reset_sampled_n) begin
        settings_busy <= 1'b0;
      end else if (settings_start) begin
        settings_busy <= 1'b1;
      end else if (settings_done) begin
        settings_busy <= 1'b0;
      end
    end
  end

  // no reset, so the word stays whole if either domain resets while it is taken
  aloe_clock_gate u_settings_hold_gate (
    .clk       (reg_clk),
    .enable    (settings_start),
    .scan_en   (scan_en),
    .gated_clk (settings_hold_clk)
  );

  always_ff @(posedge settings_hold_clk) begin
    settings_hold <= settings;
  end

  // status transfer, register side
  logic status_request;
  logic status_busy;
  logic status_ready;
  logic status_ready_reg;
  logic status_ready_last;
  logic status_start;

  aloe_sync u_status_ready_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (status_ready),
    .q     (status_ready_reg)
  );

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      status_ready_last <= 1'b0;
    end else begin
      status_ready_last <= status_ready_reg;
    end
  end

  assign status_arrived = status_busy && status_ready_reg != status_ready_last;
  assign status_start   = reg_ready && pix_reset_sampled_n && (!status_busy || status_arrived);

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      status_request <= 1'b0;
      status_busy    <= 1'b0;
    end else begin
      if (status_start) begin
        status_request <= !status_request;
      end
      status_busy <= status_start || (status_busy && pix_reset_sampled_n);
    end
  end

  // synchronizer refill after the pixel reset
  logic [2:0] pix_refill;
  logic       pix_ready;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pix_refill <= '0;
    end else begin
      pix_refill <= {pix_refill[1:0], 1'b1};
    end
  end

  assign pix_ready = pix_refill[2];

  // settings transfer, pixel side
  logic settings_request_pix;
  logic settings_request_last;
  logic settings_arrived;
  logic settings_taking;
  logic settings_taken;

  aloe_sync u_settings_request_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (settings_request),
    .q     (settings_request_pix)
  );

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      settings_request_last <= 1'b0;
    end else begin
      settings_request_last <= settings_request_pix;
    end
  end

  assign settings_arrived = pix_ready && reg_reset_sampled_n && settings_request_pix != settings_request_last;

  // the word is loaded a cycle after its toggle arrives, and dropped if the
  // register reset is seen in that cycle, because it may have met the reset
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      settings_taking <= 1'b0;
    end else begin
      settings_taking <= settings_arrived;
    end
  end

  assign settings_taken = settings_taking && reg_reset_sampled_n;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      settings_ack <= 1'b0;
    end else if (settings_taken) begin
      settings_ack <= !settings_ack;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pix_settings <= SETTINGS_RESET;
    end else if (settings_taken) begin
      pix_settings <= settings_hold;
    end
  end

  // event counters
  logic [COUNTERS-1:0]    count_event;
  logic [STATUS_BITS-1:0] counters;

  assign count_event = {
    count_raw_discard,
    count_map_drop,
    count_vector_miss,
    count_map_miss,
    count_framing_error,
    count_frame_done
  };

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [15:0] value;

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
      if (!pix_rst_n) begin
        value <= '0;
      end else if (count_event[index] && value != 16'hFFFF) begin
        value <= value + 16'd1;
      end
    end

    assign counters[16*index +: 16] = value;
  end

  // status transfer, pixel side
  logic status_request_pix;
  logic status_request_last;
  logic status_asked;
  logic status_hold_clk;

  aloe_sync u_status_request_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (status_request),
    .q     (status_request_pix)
  );

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      status_request_last <= 1'b0;
    end else begin
      status_request_last <= status_request_pix;
    end
  end

  assign status_asked = pix_ready && reg_reset_sampled_n && status_request_pix != status_request_last;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      status_ready <= 1'b0;
    end else if (status_asked) begin
      status_ready <= !status_ready;
    end
  end

  aloe_clock_gate u_status_hold_gate (
    .clk       (pix_clk),
    .enable    (status_asked),
    .scan_en   (scan_en),
    .gated_clk (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold <= counters;
  end

endmodule
