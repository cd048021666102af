# ============================================================================
# outline.mk : partition outlines from measured cell areas
# ============================================================================
# Generated file, do not edit. Written by
#   python3 scripts/outlines.py build/measured20/pme_slice_placed_report.txt build/measured20/pme_front_placed_report.txt --spread 8 --source 'the release 2.0 build at commit 7fe99a2, grown by the derivative netlists of its first synthesis' --grow build/measured20/pme_slice_synth_cells.txt build/fullrate/pme_slice/synth_cells.txt build/measured20/pme_front_synth_cells.txt build/fullrate/pme_front/synth_cells.txt -o flow/fullrate/outline.mk
# The reports are the placed reports of the release 2.0 build at commit 7fe99a2, grown by the derivative netlists of its first synthesis, not committed.
# Each placed area is grown by the new netlist's synthesized cell area over the placed build's,
# at that build's ratio of placed to synthesized cell area.
# slice: 40335 cells, 6391.3 um2 of cells (estimated, ratio 1.168) and 8426.9 um2 of macros in pme_slice_placed_report.txt
# front: 7942 cells, 1202.4 um2 of cells (estimated, ratio 1.220) and 2106.7 um2 of macros in pme_front_placed_report.txt

SLICE_CORE_AREA = 1.08 1.08 236.952 121.500
SLICE_DIE_AREA  = 0 0 238.032 122.580
FRONT_CORE_AREA = 1.08 1.08 25.164 255.960
FRONT_DIE_AREA  = 0 0 26.256 257.160
