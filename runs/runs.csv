run,commit,stage reached,clk period ns,WNS ns,TNS ns,hold ns,overflow,DRC,cells,area um2,note
r001-lanes8,7ba72a6,synthesis,13.888,-3.31,,,,,71258,3118856,LANES 8; slack by ideal clocks and fan-out wires before repair
r001-lanes7,7ba72a6,synthesis,13.888,-7.56,-18784,,,,72608,3118288,LANES 7; the uneven term schedule adds crossbar muxes
r001-lanes6,7ba72a6,synthesis,13.888,-3.70,-2151,,,,66274,3065630,LANES 6; chosen
