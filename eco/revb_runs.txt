+test=mem_routing +revision=B +seed=21 +verilator+quiet
+test=workload +revision=B +seed=1 +verilator+quiet
+test=reset_core +revision=B +seed=2 +verilator+quiet
+test=backpressure +revision=B +seed=4 +verilator+quiet
+test=ecc +revision=B +seed=5 +verilator+quiet
+test=errors +revision=B +seed=6 +verilator+quiet
+test=ordering +revision=B +seed=7 +verilator+quiet
+test=windows +revision=B +seed=8 +verilator+quiet
+test=random +revision=B +seed=9 +verilator+quiet
+test=races +revision=B +seed=10 +verilator+quiet
+test=fields +revision=B +seed=11 +verilator+quiet
+test=registers +revision=B +seed=12 +verilator+quiet
