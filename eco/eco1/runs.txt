+test=eco_lines +seed=11
+test=eco_traffic +seed=15 +verilator+rand+reset+2 +verilator+seed+15
