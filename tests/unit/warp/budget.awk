# Compares a scene run's cycles (second file: scene, cycles) with the budget
# (first file). Fails on a scene over its budget, a scene without a budget,
# a budgeted scene that did not run, or a line it cannot read.
FNR == NR {
    if ($0 ~ /^#/) next
    if (NF != 2 || $2 !~ /^[0-9]+$/) { print "FAIL budget: unread budget line: " $0; bad = 1; next }
    budget[$1] = $2
    next
}
{
    if (NF != 2 || $2 !~ /^[0-9]+$/) { print "FAIL budget: unread cycles line: " $0; bad = 1; next }
    seen[$1] = 1
    if (!($1 in budget)) { print "FAIL budget: scene " $1 " has no budget"; bad = 1 }
    else if ($2 + 0 > budget[$1] + 0) { print "FAIL budget: scene " $1 " took " $2 " cycles, budget " budget[$1]; bad = 1 }
    else runs++
}
END {
    for (scene in budget) if (!(scene in seen)) { print "FAIL budget: scene " scene " did not run"; bad = 1 }
    if (runs == 0) { print "FAIL budget: no scene read"; bad = 1 }
    if (bad) exit 1
    print "PASS budget: " runs " scenes within their cycles"
}
