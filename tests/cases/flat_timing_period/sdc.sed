# the core clock at 600 ps instead of 889
s/-name clk -period 889/-name clk -period 600/
