# ============================================================================
# grt_overflow.awk : overflow left by a level's global route
# ============================================================================

# Final congestion report of the main route
/GRT-0096/ {
  final = 1
  next
}

final && !found && $1 == "Total" {
  report = $NF
  routes = $NF
  found = 1
  next
}

# Incremental routes of the repairs, which report overflow only where some
# is left
found && /global_route -end_incremental/ {
  routes = 0
  next
}

found && /GRT-9010/ {
  for (field = 1; field < NF; field++) {
    if ($field == "by") {
      routes = $(field + 1)
    }
  }
}

END {
  if (!found) {
    print "FAIL " level " no final congestion report"
    exit 1
  }
  verdict = (report == 0 && routes == 0) ? "PASS" : "FAIL"
  printf "%s %-9s overflow %s tracks in the final report, %s after the repairs\n", verdict, level, report, routes
  exit verdict != "PASS"
}
