# a timing model whose clk arcs all name pclk
s/related_pin : "clk"/related_pin : "pclk"/
