#==============================================================================
# ide_slice_1200_func.sdc  Functional mode of the 1.2 GHz grade
#==============================================================================

#------------------------------------------------------------------------------
# Core clock and port budgets of the grade
#------------------------------------------------------------------------------
# The neighbours run on the same clock, so each port keeps its share of the
# period at 1.06 GHz (40.3 % and 54.1 %)
set core_period   833
set core_budget   336
set fabric_budget 451

source constraints/ide_slice_func_common.sdc
