0,/^\*1 /s/^\*1 .*/*1 no_such_net/
/^\*D_NET \*2 /,$d
