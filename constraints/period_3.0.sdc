# Core clock period of the 1.55 GHz grade (release 3.0), in ps: 1 / 1.55 GHz = 645.16 ps,
# taken down to 645.1 ps at SS, 0.63 V, 100 C (Feale-DRE specification, Speed grade).
# constraints/func.sdc takes the period and every bound that follows it from here.
set core_clk_period 645.1
