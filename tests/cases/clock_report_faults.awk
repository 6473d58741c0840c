# ======================================================================
# clock_report_faults.awk
# Final DEF with the macros' read clock pins cut off
# ======================================================================

# The macros' rclk connections are dropped from their nets, so that no
# macro clock pin lies below ls_clk.
/^ *- / && / rclk \)/ {
  gsub(/\( [^ ]+ rclk \) /, "")
}

{ print }
