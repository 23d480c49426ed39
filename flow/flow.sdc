# Flow copy of the functional constraints: ORFS copies this file, so it sources the real one by path
source $::env(LUNDY_SDC)
