# the base's functional constraints with the ECO revision's clk period
s/^create_clock -name clk -period 13\.8880 /create_clock -name clk -period 13.3330 /
