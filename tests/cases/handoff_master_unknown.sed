0,/^ \(\w*\)_ASAP7_75t_\(L\|R\|SL\) /s//\ \1_ASAP7_75t_UNKNOWN /
