Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 7
DensityRate 1  0

DensityModel 0

Metal 1 OVER
WIDTH Table 1 entries:  0.16

Metal 1 OVER 0
DIST count 3 width 0.16
0.18 0.0001 2e-05 0.0003
0.36 0.00005
