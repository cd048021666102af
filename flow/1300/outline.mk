# ============================================================================
# outline.mk : partition outlines from measured cell areas
# ============================================================================
# Generated file, do not edit. Written by
#   python3 scripts/outlines.py build/measured/pme_slice_placed_report.txt build/measured/pme_front_placed_report.txt --source 'the grade build at commit 4f1ac2c' -o flow/1300/outline.mk
# The reports are the placed reports of the grade build at commit 4f1ac2c, not committed.
# slice: 29983 cells, 4717.0 um2 of cells and 8426.9 um2 of macros in pme_slice_placed_report.txt
# front: 8116 cells, 1217.9 um2 of cells and 2106.7 um2 of macros in pme_front_placed_report.txt

SLICE_CORE_AREA = 1.08 1.08 223.128 115.020
SLICE_DIE_AREA  = 0 0 224.208 116.100
FRONT_CORE_AREA = 1.08 1.08 26.892 243.000
FRONT_DIE_AREA  = 0 0 27.984 244.200
