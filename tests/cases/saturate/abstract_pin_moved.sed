# Move the clock pin's first shape one track along the edge
0,/RECT  35.856 71.736 35.88 71.82 ;/s/RECT  35.856 71.736 35.88 71.82 ;/RECT  35.904 71.736 35.928 71.82 ;/
