0,/ROUTED met2 /s//ROUTED met5 /
