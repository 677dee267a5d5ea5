#==============================================================================
# ide_slice_func.sdc  Functional mode at 1.06 GHz
#==============================================================================

#------------------------------------------------------------------------------
# Core clock and port budgets of the grade
#------------------------------------------------------------------------------
# PCIe, AES and scan ports take 40.3 % of the period, and the fabric port
# 54.1 %, because its neighbour is across the die
set core_period   943
set core_budget   380
set fabric_budget 510

source constraints/ide_slice_func_common.sdc
