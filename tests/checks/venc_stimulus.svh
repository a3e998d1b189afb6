// CLOCKS
localparam realtime CLK_PERIOD = 8.51ns;
localparam realtime APB_PERIOD = 40.0ns;
localparam realtime DRIVE_SKEW = 1.0ns;
localparam int WIDTH = 1280;
localparam int LINES = 8;

logic clk = 1'b0;
logic apb_pclk = 1'b0;

initial forever #(CLK_PERIOD / 2) clk = ~clk;
initial forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

// DUT
logic        rst_n;
logic        apb_presetn;
logic        pix_valid = 1'b0;
logic        pix_ready;
logic        pix_sof = 1'b0;
logic [15:0] pix_data = '0;
logic        msk_valid = 1'b0;
logic        msk_ready;
logic        msk_sof = 1'b0;
logic [31:0] msk_data = '0;
logic        out_valid;
logic        out_ready = 1'b1;
logic        out_eof;
logic [31:0] out_data;
logic        apb_psel = 1'b0;
logic        apb_penable = 1'b0;
logic        apb_pwrite = 1'b0;
logic [11:0] apb_paddr = '0;
logic [31:0] apb_pwdata = '0;
logic [31:0] apb_prdata;
logic        apb_pready;
logic        apb_pslverr;
logic [63:0] tst_dout;
logic [7:0]  scan_out;

venc dut (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (1'b0),
  .test_mode   (1'b0),
  .scan_in     (8'h0),
  .scan_out    (scan_out),
  .pix_valid   (pix_valid),
  .pix_ready   (pix_ready),
  .pix_sof     (pix_sof),
  .pix_data    (pix_data),
  .msk_valid   (msk_valid),
  .msk_ready   (msk_ready),
  .msk_sof     (msk_sof),
  .msk_data    (msk_data),
  .out_valid   (out_valid),
  .out_ready   (out_ready),
  .out_eof     (out_eof),
  .out_data    (out_data),
  .apb_pclk    (apb_pclk),
  .apb_presetn (apb_presetn),
  .apb_psel    (apb_psel),
  .apb_penable (apb_penable),
  .apb_pwrite  (apb_pwrite),
  .apb_paddr   (apb_paddr),
  .apb_pwdata  (apb_pwdata),
  .apb_prdata  (apb_prdata),
  .apb_pready  (apb_pready),
  .apb_pslverr (apb_pslverr),
  .tst_en      (1'b0),
  .tst_sel     (4'h0),
  .tst_addr    (9'h0),
  .tst_men     (1'b0),
  .tst_wen     (1'b0),
  .tst_ren     (1'b0),
  .tst_din     (64'h0),
  .tst_bm      (64'h0),
  .tst_dout    (tst_dout)
);

// APB MASTER
task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data_in, output logic [31:0] data_out);
  int waits = 0;
  @(posedge apb_pclk);
  #(DRIVE_SKEW);
  apb_psel = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite = write;
  apb_paddr = address;
  apb_pwdata = data_in;
  @(posedge apb_pclk);
  #(DRIVE_SKEW);
  apb_penable = 1'b1;
  do begin
    @(posedge apb_pclk);
    waits++;
  end while (apb_pready !== 1'b1 && waits < 64);
  data_out = apb_prdata;
  if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
    $display("APB %s of %03h ended with PREADY %b PSLVERR %b", write ? "write" : "read", address, apb_pready, apb_pslverr);
  #(DRIVE_SKEW);
  apb_psel = 1'b0;
  apb_penable = 1'b0;
endtask

task automatic apb_write(logic [11:0] address, logic [31:0] data);
  logic [31:0] unused;
  apb_access(1'b1, address, data, unused);
endtask

// FRAME SOURCES
// One stripe: three mask words, then 10,240 pixels of a ramp, at full rate.
task automatic send_mask(logic [31:0] words [3]);
  for (int index = 0; index < 3; ) begin
    msk_valid = 1'b1;
    msk_sof = index == 0;
    msk_data = words[index];
    @(posedge clk);
    if (msk_ready === 1'b1)
      index++;
    #(DRIVE_SKEW);
  end
  msk_valid = 1'b0;
  msk_sof = 1'b0;
endtask

task automatic send_pixels(int count);
  for (int index = 0; index < count; ) begin
    pix_valid = 1'b1;
    pix_sof = index == 0;
    pix_data = {8'(index / 3 + index % WIDTH), 8'(index * 7 + index / WIDTH)};
    @(posedge clk);
    if (pix_ready === 1'b1)
      index++;
    #(DRIVE_SKEW);
  end
  pix_valid = 1'b0;
  pix_sof = 1'b0;
endtask

task automatic wait_frame_end(int limit, output bit done);
  done = 1'b0;
  for (int cycle = 0; cycle < limit && !done; cycle++) begin
    @(posedge clk);
    done = out_valid === 1'b1 && out_ready === 1'b1 && out_eof === 1'b1;
  end
  #(DRIVE_SKEW);
endtask
