# The top's M6 node on u_chan1's VDD pin nearest its clkbuf_0, 5.6 mV lower than in the passing case
s/^,,M6,350,30,0.69460$/,,M6,350,30,0.68900/
