Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 7
DensityRate 1  0

DensityModel 0

Metal 1 RESOVER
WIDTH Table 1 entries:  0.02

Metal 1 RESOVER 0
DIST count 2 width 0.02
0 0 0 0.03
0 0.02 0 0.03
END DIST

Metal 1 OVER
WIDTH Table 1 entries:  0.02

Metal 1 OVER 0
DIST count 3 width 0.02
0.02 4e-05 3e-05 0.02
0.04 2e-05 4e-05 0.02
0.08 0 6e-05 0.02
END DIST

Metal 2 RESOVER
WIDTH Table 1 entries:  0.02

Metal 2 RESOVER 0
DIST count 2 width 0.02
0 0 0 0.03
0 0.02 0 0.03
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.02

Metal 2 OVER 0
DIST count 3 width 0.02
0.02 4e-05 3e-05 0.02
0.04 2e-05 4e-05 0.02
0.08 0 6e-05 0.02
END DIST

Metal 3 RESOVER
WIDTH Table 1 entries:  0.02

Metal 3 RESOVER 0
DIST count 2 width 0.02
0 0 0 0.03
0 0.02 0 0.03
END DIST

Metal 3 OVER
WIDTH Table 1 entries:  0.02

Metal 3 OVER 0
DIST count 3 width 0.02
0.02 4e-05 3e-05 0.02
0.04 2e-05 4e-05 0.02
0.08 0 6e-05 0.02
END DIST

Metal 4 RESOVER
WIDTH Table 1 entries:  0.02

Metal 4 RESOVER 0
DIST count 2 width 0.02
0 0 0 0.03
0 0.02 0 0.03
END DIST

Metal 4 OVER
WIDTH Table 1 entries:  0.02

Metal 4 OVER 0
DIST count 3 width 0.02
0.02 4e-05 3e-05 0.02
0.04 2e-05 4e-05 0.02
0.08 0 6e-05 0.02
END DIST

Metal 5 RESOVER
WIDTH Table 1 entries:  0.02

Metal 5 RESOVER 0
DIST count 2 width 0.02
0 0 0 0.03
0 0.02 0 0.03
END DIST

Metal 5 OVER
WIDTH Table 1 entries:  0.02

Metal 5 OVER 0
DIST count 3 width 0.02
0.02 4e-05 3e-05 0.02
0.04 2e-05 4e-05 0.02
0.08 0 6e-05 0.02
END DIST

Metal 7 RESOVER
WIDTH Table 1 entries:  0.02

Metal 7 RESOVER 0
DIST count 2 width 0.02
0 0 0 0.03
0 0.02 0 0.03
END DIST

Metal 7 OVER
WIDTH Table 1 entries:  0.02

Metal 7 OVER 0
DIST count 3 width 0.02
0.02 4e-05 3e-05 0.02
0.04 2e-05 4e-05 0.02
0.08 0 6e-05 0.02
END DIST

END DensityModel 0
