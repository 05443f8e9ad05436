module kpd_fold (
  input  logic [45:0] hash,
  input  logic [63:0] key,
  output logic [45:0] folded
);

  logic [45:0] key_folded;
  logic [45:0] mixed;
  logic [45:0] rotated;
  logic [43:0] substituted;

  function automatic logic [3:0] substitute(input logic [3:0] nibble);
    case (nibble)
      4'h0: substitute = 4'hC;
      4'h1: substitute = 4'h5;
      4'h2: substitute = 4'h6;
      4'h3: substitute = 4'hB;
      4'h4: substitute = 4'h9;
      4'h5: substitute = 4'h0;
      4'h6: substitute = 4'hA;
      4'h7: substitute = 4'hD;
      4'h8: substitute = 4'h3;
      4'h9: substitute = 4'hE;
      4'hA: substitute = 4'hF;
      4'hB: substitute = 4'h8;
      4'hC: substitute = 4'h4;
      4'hD: substitute = 4'h7;
      4'hE: substitute = 4'h1;
      4'hF: substitute = 4'h2;
    endcase
  endfunction

  assign key_folded = key[45:0] ^ {28'b0, key[63:46]};
  assign mixed = hash ^ key_folded;
  assign rotated = {mixed[38:0], mixed[45:39]} ^ {mixed[22:0], mixed[45:23]};

  for (genvar nibble = 0; nibble < 11; nibble++) begin : g_substitute
    assign substituted[4*nibble+3:4*nibble] = substitute(rotated[4*nibble+3:4*nibble]);
  end

  assign folded[43:0] = substituted;
  assign folded[45:44] = rotated[45:44] ^ substituted[3:2] ^ substituted[27:26];

endmodule
