# res_last_q left without reset
0,/res_last_q <= 1'b0;/{//d}
