# Swaps the two inputs of the first sg13g2_nand2b_1, so that the inverted input takes the other net
!done && /^ sg13g2_nand2b_1 / {
    inside = 1
}

inside {
    if (sub(/\.A_N\(/, ".B(") == 0)
        sub(/\.B\(/, ".A_N(")
    if (/\);$/) {
        inside = 0
        done = 1
    }
}

{
    print
}
