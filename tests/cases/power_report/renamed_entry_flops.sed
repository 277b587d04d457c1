# Rename the register file entries, so that no flop keeps the entry name
s/\.gen_entry\[/.entry[/
