# chan_solve with a wrong sign in one real term of a three-tap minor
s/mb_re = p_s4 \* r1_re - r1_re \* r2_re/mb_re = p_s4 * r1_re + r1_re * r2_re/
