# Osoyoos-ME 1.3 GHz grade: release 1.2's timing scenes, unchanged
# The grade's swap reads eco/leakage_recovery/scenes.tcl itself; this file stands where
# release 1.2's make rules look for it in the script folder that the grade gives them.
source eco/leakage_recovery/scenes.tcl
