# ============================================================================
# outline.mk : partition outlines from measured cell areas
# ============================================================================
# Generated file, do not edit. Written by
#   python3 scripts/outlines.py build/1300/probe/pme_slice_placed_report.txt build/1300/probe/pme_front_placed_report.txt --spread 20 -o flow/1300/outline.mk
# slice: 31074 cells, 4673.8 um2 of cells and 8426.9 um2 of macros in pme_slice_placed_report.txt
# front: 7776 cells, 1184.0 um2 of cells and 2106.7 um2 of macros in pme_front_placed_report.txt

SLICE_CORE_AREA = 1.08 1.08 222.318 114.480
SLICE_DIE_AREA  = 0 0 223.398 115.560
FRONT_CORE_AREA = 1.08 1.08 26.352 241.920
FRONT_DIE_AREA  = 0 0 27.444 243.120
