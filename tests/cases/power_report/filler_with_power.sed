# Give the first filler 10 uW, which no cell kind takes
0,/\tFILLER/{/\tFILLER/s/\t0\.0\t0\.0$/\t1e-05\t1e-05/}
