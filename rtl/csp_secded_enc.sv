// (64,57) extended Hamming encoder
module csp_secded_enc (
  input  logic [56:0] data,
  output logic [63:0] code
);

  // Data bits fill the positions that are not powers of two, in order
  function automatic logic [63:1] spread(logic [56:0] bits);
    logic [63:1] word;
    int          index;
    word = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = bits[index];
        index++;
      end
    end
    return word;
  endfunction

  logic [63:1] placed;
  logic [63:1] hamming;

  assign placed = spread(data);

  always_comb begin
    hamming = placed;
    for (int check = 0; check < 6; check++) begin
      logic parity;
      parity = 1'b0;
      for (int position = 1; position < 64; position++) begin
        if (((position >> check) & 1) == 1) begin
          parity ^= placed[position];
        end
      end
      hamming[1 << check] = parity;
    end
  end

  assign code = {hamming, ^hamming};

endmodule
