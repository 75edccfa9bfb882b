# Runs of functional ECO 1, one plusargs entry a line
+test=reenable
+test=gaps
+test=trim
+test=giveup
