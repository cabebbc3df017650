# ------------------------------------------------------------------
# release_setting_changed.sed: release utilization target moved
# ------------------------------------------------------------------

# Deliberate test case: release 1.1's utilization target raised by one
# point in a copy of its settings, which release-check must refuse
s/^set target_utilization 0\.46$/set target_utilization 0.47/
