# the derivative's bank plan with the south row's pairs in the trial's order,
# each row listed from the east edge
source flow/bank_plan_deep.tcl
set bank_pairs {
  north {group0 group1}
  south {tx group3 group2}
}
