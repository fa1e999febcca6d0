detailed route violations: 0
cells added by the repair: 12
