# Core clock period of the 1.45 GHz grade (releases 1.0 to 2.0), in ps: the specification's
# 689.6 ps at SS, 0.63 V, 100 C. constraints/func.sdc takes the period and every bound that
# follows it from here.
set core_clk_period 689.6
