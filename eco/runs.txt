+test=release_1_2/workload
+test=release_1_2/random +seed=1
+test=release_1_2/random +seed=2
+test=release_1_2/ahead
+test=release_1_2/ordering
+test=release_1_2/rings
+test=release_1_2/ranges
+test=release_1_2/registers
+test=release_1_2/core_reset
+test=release_1_2/error_snapshot
