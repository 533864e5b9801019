module slrx_cipher #(
  parameter CIPHER_COLUMNS = 4
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         start_valid,
  output wire         start_ready,
  input  wire [127:0] start_key,
  input  wire [127:0] start_block,

  output reg          out_valid,
  input  wire         out_ready,
  output reg  [127:0] out_data
);

  function [7:0] xtime;
    input [7:0] b;
    begin
      xtime = {b[6:0], 1'b0} ^ (8'h1b & {8{b[7]}});
    end
  endfunction

  function [31:0] mix_column;
    input [31:0] c;
    reg [7:0] a0;
    reg [7:0] a1;
    reg [7:0] a2;
    reg [7:0] a3;
    begin
      a0 = c[31:24];
      a1 = c[23:16];
      a2 = c[15:8];
      a3 = c[7:0];
      mix_column[31:24] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
      mix_column[23:16] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
      mix_column[15:8] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
      mix_column[7:0] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
    end
  endfunction

  function [7:0] round_constant;
    input [3:0] round;
    begin
      case (round)
        4'd1: round_constant = 8'h01;
        4'd2: round_constant = 8'h02;
        4'd3: round_constant = 8'h04;
        4'd4: round_constant = 8'h08;
        4'd5: round_constant = 8'h10;
        4'd6: round_constant = 8'h20;
        4'd7: round_constant = 8'h40;
        4'd8: round_constant = 8'h80;
        4'd9: round_constant = 8'h1b;
        default: round_constant = 8'h36;
      endcase
    end
  endfunction

  reg  [127:0] state;
  reg  [127:0] round_key;
  reg          busy;
  reg  [3:0]   round;

  wire last_round = (round == 4'd10);
  wire load = start_valid && !busy;

  assign start_ready = !busy;

  // shift rows
  wire [127:0] shifted;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_shift
      assign shifted[127 - 8 * i -: 8] = state[127 - 8 * ((4 * ((i / 4 + i % 4) % 4)) + i % 4) -: 8];
    end
  endgenerate

  // key schedule, one round key a round
  wire [31:0] last_word = round_key[31:0];
  wire [31:0] rotated = {last_word[23:0], last_word[31:24]};
  wire [31:0] substituted_word;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_key_sbox
      slrx_aes_sbox u_sbox (
        .in  (rotated[8 * i +: 8]),
        .out (substituted_word[8 * i +: 8])
      );
    end
  endgenerate

  wire [31:0]  schedule_word = substituted_word ^ {round_constant(round), 24'd0};
  wire [31:0]  key_word0 = round_key[127:96] ^ schedule_word;
  wire [31:0]  key_word1 = round_key[95:64] ^ round_key[127:96] ^ schedule_word;
  wire [31:0]  key_word2 = round_key[63:32] ^ round_key[95:64] ^ round_key[127:96] ^ schedule_word;
  wire [31:0]  key_word3 = round_key[31:0] ^ round_key[63:32] ^ round_key[95:64] ^ round_key[127:96] ^ schedule_word;
  wire [127:0] next_key = {key_word0, key_word1, key_word2, key_word3};

  generate
    if (CIPHER_COLUMNS == 2) begin : g_half_round
      // half a round a cycle, output columns 0 and 1 in phase 0 and columns 2 and 3 in phase 1
      reg         phase;
      reg  [63:0] upper;
      wire [63:0] half_in = phase ? shifted[63:0] : shifted[127:64];
      wire [63:0] half_substituted;
      wire [63:0] half_key = phase ? round_key[63:0] : next_key[127:64];

      genvar j;
      for (j = 0; j < 8; j = j + 1) begin : g_sbox
        slrx_aes_sbox u_sbox (
          .in  (half_in[8 * j +: 8]),
          .out (half_substituted[8 * j +: 8])
        );
      end

      wire [63:0] half_mixed = {mix_column(half_substituted[63:32]), mix_column(half_substituted[31:0])};
      wire [63:0] half_result = (last_round ? half_substituted : half_mixed) ^ half_key;
      wire        stall = last_round && phase && out_valid && !out_ready;
      wire        advance = busy && !stall;

      always @(posedge clk) begin
        if (load) begin
          state <= start_block ^ start_key;
          round_key <= start_key;
        end else if (advance && !phase) begin
          upper <= half_result;
          round_key <= next_key;
        end else if (advance && !last_round) begin
          state <= {upper, half_result};
        end
        if (advance && phase && last_round) begin
          out_data <= {upper, half_result};
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          busy <= 1'b0;
          round <= 4'd0;
          phase <= 1'b0;
          out_valid <= 1'b0;
        end else begin
          if (load) begin
            busy <= 1'b1;
            round <= 4'd1;
            phase <= 1'b0;
          end else if (advance) begin
            phase <= !phase;
            if (phase) begin
              round <= round + 4'd1;
              busy <= !last_round;
            end
          end
          if (advance && phase && last_round) begin
            out_valid <= 1'b1;
          end else if (out_ready) begin
            out_valid <= 1'b0;
          end
        end
      end
    end else begin : g_full_round
      // one round a cycle, built for every value but 2 (3 is not supported)
      wire [127:0] substituted;
      wire [127:0] mixed;

      genvar j;
      for (j = 0; j < 16; j = j + 1) begin : g_sbox
        slrx_aes_sbox u_sbox (
          .in  (shifted[8 * j +: 8]),
          .out (substituted[8 * j +: 8])
        );
      end

      for (j = 0; j < 4; j = j + 1) begin : g_mix
        assign mixed[32 * j +: 32] = mix_column(substituted[32 * j +: 32]);
      end

      wire stall = last_round && out_valid && !out_ready;
      wire advance = busy && !stall;

      always @(posedge clk) begin
        if (load) begin
          state <= start_block ^ start_key;
          round_key <= start_key;
        end else if (advance && !last_round) begin
          state <= mixed ^ next_key;
          round_key <= next_key;
        end
        if (advance && last_round) begin
          out_data <= substituted ^ next_key;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          busy <= 1'b0;
          round <= 4'd0;
          out_valid <= 1'b0;
        end else begin
          if (load) begin
            busy <= 1'b1;
            round <= 4'd1;
          end else if (advance) begin
            round <= round + 4'd1;
            busy <= !last_round;
          end
          if (advance && last_round) begin
            out_valid <= 1'b1;
          end else if (out_ready) begin
            out_valid <= 1'b0;
          end
        end
      end
    end
  endgenerate

endmodule
