/- clk + NET clk /,/;/{
s/LAYER M5 ( -12 -250 ) ( 12 250 )/LAYER M5 ( -24 -250 ) ( 24 250 )/
}
