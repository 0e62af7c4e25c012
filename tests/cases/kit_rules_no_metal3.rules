Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 5
DensityRate 1  0

DensityModel 0

Metal 2 OVER
WIDTH Table 1 entries:  0.2

Metal 2 OVER 0
DIST count 2 width 0.2
0.21 0.0001 1.6e-05 0.00022
0.42 0 8.4e-05 0.00022
END DIST

Metal 3 RESOVER
WIDTH Table 1 entries:  0.2

Metal 3 RESOVER 0
DIST count 1 width 0.2
0 0 0 0.00044
END DIST

Metal 4 OVER
WIDTH Table 1 entries:  0.2

Metal 4 OVER 0
DIST count 1 width 0.2
0.21 0.0001 1.2e-05 0.00013
END DIST

Metal 5 UNDER
WIDTH Table 1 entries:  0.2

Metal 5 UNDER 6
DIST count 1 width 0.2
0.21 0.0001 1.1e-05 0.00013
END DIST

END DensityModel 0
