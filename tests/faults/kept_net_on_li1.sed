# deliberate test bug: the kept net solve_busy is routed on li1 instead of met1
/^    - solve_busy /,/;$/s/ met1 (/ li1 (/g
