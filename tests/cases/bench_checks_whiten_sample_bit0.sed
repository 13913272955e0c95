s/^  assign prediction_sum = 19'(scaled_sample) - prediction + 19'sd8768;$/  assign prediction_sum = (19'(scaled_sample) | 19'sd1) - prediction + 19'sd8768;/
