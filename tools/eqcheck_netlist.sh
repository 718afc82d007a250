#!/bin/sh
# Netlist copy for eqcheck

set -eu

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
    echo "usage: $0 NETLIST COPY PORT [CELL]" >&2
    echo "  PORT is turned into a wire; CELL names a cell type whose first instance gets A1 and B swapped" >&2
    exit 2
fi
netlist=$1
copy=$2
port=$3
fault_cell=${4:-}

mkdir -p "$(dirname "$copy")"

# Turn the port into a wire and swap the pins of the fault cell
awk -v port="$port" -v fault_cell="$fault_cell" '
    function flush() {
        if (holding) {
            print held
        }
        holding = 0
    }

    in_header && $0 ~ "^[ \t]*" port "[,)]" {
        dropped++
        if ($0 ~ /\);/) {
            sub(/,[ \t]*$/, ");", held)
            in_header = 0
        }
        next
    }

    /^module / {
        in_header = 1
    }

    in_header && /\);/ {
        in_header = 0
    }

    $0 ~ "^[ \t]*output[ \t]+(\\[[0-9]+:[0-9]+\\][ \t]+)?" port ";" {
        sub(/output/, "wire")
        declared++
    }

    fault_cell != "" && !faulted && $0 ~ "^[ \t]*" fault_cell "x[0-9a-z]*_ASAP7_75t_[A-Z]+[ \t]" {
        in_fault = 1
        faulted = 1
        instance = $2
    }

    in_fault {
        gsub(/\.A1\(/, ".SWAP(")
        gsub(/\.B\(/, ".A1(")
        gsub(/\.SWAP\(/, ".B(")
        if ($0 ~ /\);/) {
            in_fault = 0
        }
    }

    {
        flush()
        held = $0
        holding = 1
    }

    END {
        flush()
        if (dropped != 1 || declared != 1) {
            printf "eqcheck netlist: port %s found %d times in the list and %d times as an output\n", \
                port, dropped, declared > "/dev/stderr"
            exit 1
        }
        if (fault_cell != "" && !faulted) {
            printf "eqcheck netlist: no %s cell to swap\n", fault_cell > "/dev/stderr"
            exit 1
        }
        if (faulted) {
            printf "eqcheck netlist: swapped A1 and B of %s\n", instance > "/dev/stderr"
        }
    }
' "$netlist" > "$copy.tmp"
mv "$copy.tmp" "$copy"

echo "eqcheck netlist: $copy from $netlist, $port off"
