// Packet flags and length against every stage word of the four programs.
module trg_stage_match (
  input  logic [7:0]    flags,
  input  logic [15:0]   length,
  input  logic [1535:0] stage_words,
  output logic [31:0]   match          // bit p*8+s
);

  for (genvar i = 0; i < 32; i++) begin : g_stage
    logic [7:0]  value;
    logic [7:0]  mask;
    logic [1:0]  compare;
    logic [15:0] bound;
    logic        flags_hit;
    logic        shorter;
    logic        equal;
    logic        length_hit;

    assign value = stage_words[i*48 +: 8];
    assign mask = stage_words[i*48+8 +: 8];
    assign compare = stage_words[i*48+16 +: 2];
    assign bound = {2'b00, stage_words[i*48+18 +: 14]};

    assign flags_hit = ((flags ^ value) & mask) == 8'd0;
    assign shorter = length < bound;
    assign equal = length == bound;

    always_comb begin
      case (compare)
        2'd0:    length_hit = 1'b1;
        2'd1:    length_hit = shorter | equal;
        2'd2:    length_hit = ~shorter;
        default: length_hit = equal;
      endcase
    end

    assign match[i] = flags_hit & length_hit;
  end

endmodule
