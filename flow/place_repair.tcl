# setup repair after global placement, so that the wide sums reach the clock tree with their slews mended
repair_timing_helper -setup
