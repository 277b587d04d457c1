# Cut the log off after the supply voltage line
/^Worstcase voltage/,$d
