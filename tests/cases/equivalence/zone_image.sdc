# Zone image alone, for its synthesis in the release equivalence steps

create_clock -name clk -period 12.475 [get_ports clk]
