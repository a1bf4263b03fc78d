# Release 1.4's bench runs: the ten runs of release 1.3 on the patched model's cases, and lost,
# the change's own run
+test=workload
+test=random +seed=1
+test=random +seed=2
+test=ahead
+test=ordering
+test=rings
+test=ranges
+test=registers
+test=core_reset
+test=error_snapshot
+test=lost
