# Cut the last row after its leakage column
$ s/\t[^\t]*$//
