# Rename the issue spine, so that no register keeps the spine's name
s/^u_spine\./u_issue_spine./
