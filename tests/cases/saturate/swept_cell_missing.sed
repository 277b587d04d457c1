# Leave out the first swept cell of the list
0,/^  "/{/^  "/d}
