Runs
====

``runs.csv`` lists every flow run that decided something, one row a run and
level, with the stage reached and its figures. Each such run has a short
record beside this file. Slack is at the slow corner (SS, 0.63 V, 100 C) with
5% derates and 28 ps setup uncertainty unless a record says otherwise. Figures
at placement come from the placer's parasitic estimate.
