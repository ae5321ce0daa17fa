// Unique bytes with lanes 0 and 1 two nibbles apart
package um_distance_close;
  localparam int LANES = 16;
  localparam int UNIQUE_BYTE_COUNT = 6;
  localparam logic [7:0] UNIQUE_BYTES [LANES][UNIQUE_BYTE_COUNT] = '{
    '{8'h01, 8'h71, 8'hF3, 8'hFE, 8'h8E, 8'h0C},
    '{8'h5A, 8'h71, 8'hF3, 8'hFE, 8'h8E, 8'h0C},
    '{8'h3E, 8'hF3, 8'h56, 8'hC1, 8'h0C, 8'hA9},
    '{8'h86, 8'h80, 8'hD0, 8'h79, 8'h7F, 8'h2F},
    '{8'h2A, 8'h51, 8'hF2, 8'hD5, 8'hAE, 8'h0D},
    '{8'h12, 8'h4F, 8'hD1, 8'hED, 8'hB0, 8'h2E},
    '{8'h42, 8'h9C, 8'hA1, 8'hBD, 8'h63, 8'h5E},
    '{8'hD6, 8'h76, 8'h5B, 8'h29, 8'h89, 8'hA4},
    '{8'hE1, 8'h73, 8'h75, 8'h1E, 8'h8C, 8'h8A},
    '{8'h71, 8'hC4, 8'h3C, 8'h8E, 8'h3B, 8'hC3},
    '{8'h95, 8'hEB, 8'hD8, 8'h6A, 8'h14, 8'h27},
    '{8'h22, 8'h66, 8'h38, 8'hDD, 8'h99, 8'hC7},
    '{8'hA2, 8'hF6, 8'h95, 8'h5D, 8'h09, 8'h6A},
    '{8'h31, 8'h97, 8'hC3, 8'hCE, 8'h68, 8'h3C},
    '{8'hCA, 8'hFB, 8'hA6, 8'h35, 8'h04, 8'h59},
    '{8'hA6, 8'hBA, 8'h79, 8'h59, 8'h45, 8'h86}
  };
endpackage
