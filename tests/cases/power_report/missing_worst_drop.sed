# Drop the worst drop line and keep the rest
/^Worstcase IR drop/d
