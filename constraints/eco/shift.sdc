# cpb scan shift mode after the drain pin move (ps, fF): the tester's budgets do not change
source constraints/shift.sdc
