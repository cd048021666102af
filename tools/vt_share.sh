#!/bin/sh
# ============================================================================
# vt_share.sh : Vt mix of a gatesyn cell usage report
# ============================================================================
# usage: vt_share.sh CELL_USAGE LIMIT_PERCENT
# Fails when the SLVT share of the standard cells is over the limit.

awk -v limit="$2" '
  $3 ~ /_ASAP7_75t_/ {
    total += $1
    if ($3 ~ /_SL$/) slvt += $1
    else if ($3 ~ /_R$/) rvt += $1
    else lvt += $1
  }
  END {
    if (total == 0) { print "vt: no standard cells found"; exit 1 }
    share = 100 * slvt / total
    printf "vt: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %s%%)\n", total, lvt, rvt, slvt, share, limit
    exit share > limit
  }' "$1"
