+test=workload
+test=collisions
+test=epochs
+test=saturation
+test=sweep
+test=registers
+test=core_reset
+test=ref_reset
+test=both_resets
+test=random +seed=1
+test=overrun
+test=mirror
