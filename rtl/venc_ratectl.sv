// Rate controller: virtual buffer per stripe and the NEAR and scale of the stripe after next.
module venc_ratectl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PACKER
  input  logic        stripe_done,
  input  logic [19:0] stripe_bits,
  input  logic [6:0]  stripe_index,
  input  logic        stripe_last,

  // LINE STORE
  input  logic [6:0]  tag_stripe,
  output logic [1:0]  tag_near,
  output logic [7:0]  tag_scale,

  // CONFIGURATION
  input  logic [1:0]  cfg_near_base,
  input  logic [7:0]  cfg_scale_base,
  input  logic        cfg_force_near,
  input  logic        cfg_force_scale,
  input  logic [19:0] cfg_rate_drain,
  input  logic [19:0] cfg_rate_level,
  input  logic [7:0]  cfg_scale_step,

  output logic        active
);

  logic [4:1]  step;          // one-hot position of the calculation

  logic [26:0] sum;           // V plus the stripe's bits
  logic [26:0] buffer;        // virtual buffer V
  logic [2:0]  rate_level;    // L
  logic [1:0]  near_decided;
  logic [10:0] scale_sum;
  logic        parity;        // slot of stripe j+2

  logic [1:0]  slot_near [2];
  logic [7:0]  slot_scale [2];

  // ROOT GATE REQUEST
  assign active = stripe_done | (step != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[3:1], stripe_done};
    end
  end

  // STEP 1: ADD THE STRIPE'S BITS
  // V restarts at 0 with stripe 0 of every frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      parity <= 1'b0;
    end else if (stripe_done) begin
      sum <= ((stripe_index == 7'd0) ? 27'd0 : buffer) + {7'd0, stripe_bits};
      parity <= stripe_index[0];
    end
  end

  // STEP 2: DRAIN
  logic [27:0] drained;

  assign drained = {1'b0, sum} - {8'd0, cfg_rate_drain};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else if (step[1]) begin
      buffer <= drained[27] ? 27'd0 : drained[26:0];
    end
  end

  // STEP 3: LEVEL BY COMPARES
  logic [21:0] threshold1;
  logic [21:0] threshold2;
  logic [21:0] threshold3;
  logic [21:0] threshold4;

  assign threshold1 = {2'd0, cfg_rate_level};
  assign threshold2 = {1'd0, cfg_rate_level, 1'd0};
  assign threshold3 = threshold1 + threshold2;
  assign threshold4 = {cfg_rate_level, 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_level <= '0;
    end else if (step[2]) begin
      rate_level <= 3'(buffer >= 27'(threshold1)) + 3'(buffer >= 27'(threshold2)) + 3'(buffer >= 27'(threshold3)) + 3'(buffer >= 27'(threshold4));
    end
  end

  // STEP 4: SETTINGS FROM THE LEVEL
  logic [2:0]  near_sum;
  logic [9:0]  scale_increment;

  assign near_sum = {1'b0, cfg_near_base} + rate_level;

  always_comb begin
    case (rate_level)
      3'd1: scale_increment = {2'd0, cfg_scale_step};
      3'd2: scale_increment = {1'd0, cfg_scale_step, 1'd0};
      3'd3: scale_increment = {2'd0, cfg_scale_step} + {1'd0, cfg_scale_step, 1'd0};
      3'd4: scale_increment = {cfg_scale_step, 2'd0};
      default: scale_increment = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_decided <= '0;
      scale_sum <= '0;
    end else if (step[3]) begin
      near_decided <= (near_sum > 3'd3) ? 2'd3 : near_sum[1:0];
      scale_sum <= {3'd0, cfg_scale_base} + {1'd0, scale_increment};
    end
  end

  // STEP 5: STORE FOR STRIPE J+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        slot_near[i] <= '0;
        slot_scale[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (step[4] && parity == 1'(i)) begin
          slot_near[i] <= near_decided;
          slot_scale[i] <= (scale_sum > 11'd255) ? 8'd255 : scale_sum[7:0];
        end
      end
    end
  end

  // TAG OUTPUTS
  logic       base_stripe;
  logic [7:0] scale_chosen;

  assign base_stripe = (tag_stripe < 7'd2);
  assign tag_near = (base_stripe || cfg_force_near) ? cfg_near_base : slot_near[tag_stripe[0]];
  assign scale_chosen = (base_stripe || cfg_force_scale) ? cfg_scale_base : slot_scale[tag_stripe[0]];
  assign tag_scale = (scale_chosen == 8'd0) ? 8'd1 : scale_chosen;

endmodule
