# Slice constraints for the layout flow

set core_period 6.666
set ctrl_period 20.0
set sample_delay 2.7
set psum_delay 3.3
set control_delay 9.0

# Leave scan_en and test_mode free, so that shift paths get repaired too
source constraints/dbf_slice_common.sdc
source constraints/dbf_slice_crossings.sdc
