# Multiplier model that ignores SIGNEDA and SIGNEDB, so every product is unsigned
s/{{18{a_signed \& a_used\[17\]}}, a_used}/{18'h0, a_used}/
s/{{18{b_signed \& b_used\[17\]}}, b_used}/{18'h0, b_used}/
