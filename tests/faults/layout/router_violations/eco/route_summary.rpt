detailed route violations: 3
cells added by the repair: 12
