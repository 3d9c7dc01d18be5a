# Ends every chain of a stitched partition one flop early, on the flop that the cut left there.
# Give the netlist twice: the first pass reads each scan flop's SCD by its Q, the second writes the copy.
BEGIN {
    RS = ";"
}

function trim(text) {
    gsub(/^[ \t\n]+|[ \t\n]+$/, "", text)
    return text
}

# Statements are split at semicolons, so a pin's connection is the text up to its closing parenthesis
function connection(text, pin,    start, rest) {
    start = index(text, "." pin "(")
    if (start == 0)
        return ""
    rest = substr(text, start + length(pin) + 2)
    return trim(substr(rest, 1, index(rest, ")") - 1))
}

function reconnect(text, pin, net,    start, rest) {
    start = index(text, "." pin "(")
    rest = substr(text, start + length(pin) + 2)
    return substr(text, 1, start + length(pin) + 1) net " " substr(rest, index(rest, ")"))
}

NR == FNR {
    if ($0 ~ /^[ \t\n]*sg13g2_sdf/)
        scan_data[connection($0, "Q")] = connection($0, "SCD")
    next
}

{
    if ($0 ~ /^[ \t\n]*sg13g2_buf_[0-9]+ scan_out_[0-9]+_buffer /) {
        end = connection($0, "A")
        if (end in scan_data)
            $0 = reconnect($0, "A", scan_data[end])
    }
    if (FNR > 1)
        printf ";"
    printf "%s", $0
}
