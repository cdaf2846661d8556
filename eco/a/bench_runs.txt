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
+test=random +seed=2
+test=mirror_collisions
+test=mirror_aging
+test=mirror_saturation
+test=mirror_registers
+test=mirror_workload
+test=workload +mirror_high
+test=collisions +mirror_high
+test=epochs +mirror_high
+test=saturation +mirror_high
+test=sweep +mirror_high
+test=registers +mirror_high
+test=core_reset +mirror_high
+test=ref_reset +mirror_high
+test=both_resets +mirror_high
+test=random +seed=1 +mirror_high
+test=random +seed=2 +mirror_high
