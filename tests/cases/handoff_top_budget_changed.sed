# srp_top_budgets.txt with 50 ps taken from the outside share of the decisions
/^dec0_code/s/ 722 / 672 /
