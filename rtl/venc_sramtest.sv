// SRAM test port: entry and exit sequence, BIST enables per macro and port, read-back.
module venc_sramtest (
  input  logic             clk,
  input  logic             unit_clk,     // root-gated, for all but tst_en
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // TEST PORT
  input  logic             tst_en,
  input  logic [3:0]       tst_sel,
  input  logic [8:0]       tst_addr,
  input  logic             tst_men,
  input  logic             tst_wen,
  input  logic             tst_ren,
  input  logic [63:0]      tst_din,
  input  logic [63:0]      tst_bm,
  output logic [63:0]      tst_dout,

  // TO THE SRAM WRAPPERS
  output logic             bist_en,
  output logic [8:0]       bist_men,     // LS0 to LS4, REC, RBUF, CTX port A, CTX port B
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [8:0]       bist_addr,
  output logic [63:0]      bist_din,
  output logic [63:0]      bist_bm,
  output logic             test_clock_on,
  output logic             men_block,
  input  logic [6:0][63:0] macro_dout,   // capture registers of the 512x64 wrappers
  input  logic [31:0]      ctx_a_dout,
  input  logic [31:0]      ctx_b_dout,

  // TO THE CORE
  output logic             test_stop,
  output logic             core_reset_req,
  output logic             busy
);

  localparam int PORTS = 9;
  localparam logic [4:0] RESTART_CYCLES = 5'd20;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_STOP,                          // encoder held, enables blocked, SRAM clocks on
    PHASE_ENTER,                         // BIST_EN high, no access yet
    PHASE_ACTIVE,
    PHASE_LEAVE,                         // accesses over, BIST_EN still high
    PHASE_DRAIN,                         // BIST_EN low, enables still blocked
    PHASE_RESTART                        // core held in reset
  } phase_t;

  // PORT REGISTERS
  logic       enable_q;
  logic       men_q;
  logic [3:0] sel_q;

  // tst_en stays on the free clock, since it opens the unit's own root gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enable_q <= 1'b0;
    else
      enable_q <= tst_en;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      men_q <= 1'b0;
    else
      men_q <= tst_en && tst_men;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_q <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_din <= '0;
      bist_bm <= '0;
    end else if (tst_en) begin
      sel_q <= tst_sel;
      bist_wen <= tst_wen;
      bist_ren <= tst_ren;
      bist_addr <= tst_addr;
      bist_din <= tst_din;
      bist_bm <= tst_bm;
    end
  end

  // SEQUENCE
  phase_t     phase;
  phase_t     phase_next;
  logic [4:0] restart_count;
  logic       halt;
  logic       active;
  logic       restart;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE:    if (enable_q) phase_next = PHASE_STOP;
      PHASE_STOP:    phase_next = PHASE_ENTER;
      PHASE_ENTER:   phase_next = enable_q ? PHASE_ACTIVE : PHASE_LEAVE;
      PHASE_ACTIVE:  if (!enable_q) phase_next = PHASE_LEAVE;
      PHASE_LEAVE:   phase_next = PHASE_DRAIN;
      PHASE_DRAIN:   phase_next = PHASE_RESTART;
      PHASE_RESTART: if (restart_count == 5'd1) phase_next = PHASE_IDLE;
      default:       phase_next = PHASE_IDLE;
    endcase
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      phase <= PHASE_IDLE;
    else
      phase <= phase_next;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      restart_count <= '0;
    else if (phase_next == PHASE_RESTART)
      restart_count <= (phase == PHASE_RESTART) ? restart_count - 5'd1 : RESTART_CYCLES;
  end

  // Every sequence output comes from its own flop
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      halt <= 1'b0;
      bist_en <= 1'b0;
      active <= 1'b0;
      restart <= 1'b0;
    end else begin
      halt <= (phase_next != PHASE_IDLE) && (phase_next != PHASE_RESTART);
      bist_en <= (phase_next == PHASE_ENTER) || (phase_next == PHASE_ACTIVE) || (phase_next == PHASE_LEAVE);
      active <= (phase_next == PHASE_ACTIVE);
      restart <= (phase_next == PHASE_RESTART);
    end
  end

  assign test_stop = halt;
  assign men_block = halt;
  assign test_clock_on = halt;

  // The request would reach the reset pins directly in test mode, where the
  // core reset synchronizer is bypassed, so it is held off there.
  assign core_reset_req = restart && !test_mode;

  // BIST ENABLES
  always_comb begin
    for (int i = 0; i < PORTS; i++)
      bist_men[i] = active && men_q && !scan_en && (sel_q == 4'(i));
  end

  // READ-BACK
  // The 512x64 wrappers capture DOUT at the end of cycle n+1, and tst_dout
  // takes it one cycle later, so every path here has a full cycle. The CTX
  // macro has no capture register, and a read of the same port in the next
  // cycle replaces its DOUT before tst_dout loads, so its word is captured
  // here in the same cycle as the wrappers capture theirs.
  logic        read;
  logic        read_first;
  logic        read_second;
  logic [3:0]  read_sel_first;
  logic [3:0]  read_sel_second;
  logic [31:0] ctx_capture;
  logic [63:0] read_data;

  assign read = active && men_q && bist_ren && !scan_en;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_first <= read;
      read_second <= read_first;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      read_sel_first <= '0;
    else if (read)
      read_sel_first <= sel_q;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      read_sel_second <= '0;
    else if (read_first)
      read_sel_second <= read_sel_first;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      ctx_capture <= '0;
    else if (read_first && (read_sel_first == 4'd7 || read_sel_first == 4'd8))
      ctx_capture <= (read_sel_first == 4'd7) ? ctx_a_dout : ctx_b_dout;
  end

  always_comb begin
    case (read_sel_second)
      4'd0:    read_data = macro_dout[0];
      4'd1:    read_data = macro_dout[1];
      4'd2:    read_data = macro_dout[2];
      4'd3:    read_data = macro_dout[3];
      4'd4:    read_data = macro_dout[4];
      4'd5:    read_data = macro_dout[5];
      4'd6:    read_data = macro_dout[6];
      4'd7:    read_data = {32'd0, ctx_capture};
      4'd8:    read_data = {32'd0, ctx_capture};
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      tst_dout <= '0;
    else if (read_second)
      tst_dout <= read_data;
  end

  // ROOT GATE REQUEST
  assign busy = enable_q || phase != PHASE_IDLE || halt || bist_en || active || restart || read_first || read_second;

  // CHECKS
  // No enable of any macro near a BIST_EN edge, and none in scan shift
  for (genvar i = 0; i < PORTS; i++) begin : g_enable_check
    assert property (@(posedge clk) disable iff (!rst_n) (bist_en != $past(bist_en)) |-> (!bist_men[i] && !$past(bist_men[i]) && men_block && $past(men_block)));
    assert property (@(posedge clk) disable iff (!rst_n) scan_en |-> !bist_men[i]);
  end

endmodule
