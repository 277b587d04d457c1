# Join the output of the spare buffer of group 0 to the first net
# The net then has loads on a spare's output, as when a repair step takes a
# spare for its own use, so the check must refuse it.
/^NETS /,/^END NETS/{
  0,/^    - [^ ]* (/s/^\(    - [^ ]*\) (/\1 ( spare_g0_buf Y ) (/
}
