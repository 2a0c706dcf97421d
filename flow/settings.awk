# ============================================================================
# settings.awk  Settings of one stage, for the content stamps
# ============================================================================

# Prints each common setting and each of the stage, with the lines of a
# braced value that runs on over several lines.
BEGIN {
    pattern = "^ *set +(common|" stage ")\\("
}

depth == 0 && $0 ~ pattern {
    keep = 1
}

keep {
    print
    line = $0
    opened = gsub(/\{/, "", line)
    closed = gsub(/\}/, "", line)
    depth += opened - closed
    if (depth <= 0) {
        depth = 0
        keep = 0
    }
}
