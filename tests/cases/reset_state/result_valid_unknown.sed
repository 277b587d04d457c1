# Give the register behind rsp0_valid an unknown input
# The register then leaves reset unknown, as it would with its reset term
# lost, so rsp0_valid must be reported unknown.
/\\u_result\.rsp_valid\[0\]\$_DFFE_PP_ /,/;/s/\.D([^)]*)/.D(1'bx)/
