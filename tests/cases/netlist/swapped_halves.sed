# DP16KD model that reads the wrong half of a row in 9-bit mode
s/fetch = address\[3\] ? {9'h0, whole\[17:9\]} : {9'h0, whole\[8:0\]};/fetch = address[3] ? {9'h0, whole[8:0]} : {9'h0, whole[17:9]};/
