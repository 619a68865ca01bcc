// Reciprocal square root normalizer

module pimc_rsqrt_normalize (
  input  logic [39:0]  value,
  output logic [39:22] normalized,
  output logic [4:0]   shift,
  output logic         zero
);

  logic [19:0] pair_set;
  logic [19:0] first_pair;
  logic [4:0]  pair_index;

  function automatic logic [19:0] index_mask(input int index_bit);
    for (int pair = 0; pair < 20; pair++)
      index_mask[pair] = pair[index_bit];
  endfunction

  // Find the first nonzero bit pair
  // Each pair is tested against a reduction of the pairs above it rather than along a priority chain.
  for (genvar pair = 0; pair < 20; pair++) begin : g_pair
    assign pair_set[pair] = value[39-2*pair] | value[38-2*pair];
    if (pair == 0) begin : g_top
      assign first_pair[pair] = pair_set[pair];
    end else begin : g_lower
      assign first_pair[pair] = pair_set[pair] && pair_set[pair-1:0] == '0;
    end
  end

  // Select the top 18 bits of the shifted value
  for (genvar position = 22; position < 40; position++) begin : g_normalized
    logic [19:0] candidates;

    for (genvar pair = 0; pair < 20; pair++) begin : g_candidate
      if (position - 2 * pair >= 0) begin : g_inside
        assign candidates[pair] = first_pair[pair] & value[position-2*pair];
      end else begin : g_outside
        assign candidates[pair] = 1'b0;
      end
    end

    assign normalized[position] = |candidates;
  end

  // Encode the shift in pairs
  for (genvar index_bit = 0; index_bit < 5; index_bit++) begin : g_index
    assign pair_index[index_bit] = |(first_pair & index_mask(index_bit));
  end

  assign zero = pair_set == '0;
  assign shift = zero ? 5'd20 : pair_index;

endmodule
