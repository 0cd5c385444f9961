# ---------------------------------------------------------------------------
# flat_tight.sdc   Full window with a setup margin no path meets
# ---------------------------------------------------------------------------
source constraints/shehnai_rob_full_window.sdc

# Setup uncertainty of most of the core period, so that the flat timing must
# report negative slack.
set_clock_uncertainty -setup 700 [all_clocks]
