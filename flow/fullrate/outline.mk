# ============================================================================
# outline.mk : partition outlines from measured cell areas
# ============================================================================
# Generated file, do not edit. Written by
#   python3 scripts/outlines.py runs/measured/pme_slice_fullrate_placed.txt runs/measured/pme_front_fullrate_placed.txt --spread 8 --source 'the first full pass of the derivative at commit 8c2feb4' -o flow/fullrate/outline.mk
# The reports are excerpts of the placed reports of the first full pass of the derivative at commit 8c2feb4, committed.
# slice: 40758 cells, 6253.0 um2 of cells and 8426.9 um2 of macros in pme_slice_fullrate_placed.txt
# front: 7920 cells, 1199.1 um2 of cells and 2106.7 um2 of macros in pme_front_fullrate_placed.txt

SLICE_CORE_AREA = 1.08 1.08 235.872 120.960
SLICE_DIE_AREA  = 0 0 236.952 122.040
FRONT_CORE_AREA = 1.08 1.08 25.164 254.880
FRONT_DIE_AREA  = 0 0 26.256 256.080
