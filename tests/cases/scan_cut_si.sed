# deliberate test fault: the first SI pin of the netlist is left open, which cuts its chain
0,/\.SI([^)]*)/s//.SI()/
