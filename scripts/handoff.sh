#!/usr/bin/env bash
# Run by make handoff, which sets HANDOFF, HANDOFF_GRADES, B0, PNR_RUN, PYTHON_EXE, THREADS and LOG_FAILURES.
set -euo pipefail

levels=(fp_policer fp_packer fernleaf_pol)
partitions=(fp_policer fp_packer)
corners=(SS TT FF)
modes=(func shift)
work=$HANDOFF.work

fail() {
    echo "handoff: $*" >&2
    exit 1
}

# a session of the layout tool, which must end well and without constraint warnings
session() {
    local log=$1
    shift
    if ! env "$@" > "$log" 2>&1; then
        tail -20 "$log"
        fail "the session in $log failed"
    fi
    if grep -E -n "$LOG_FAILURES" "$log"; then
        fail "$log: constraint warnings above"
    fi
}

checksum() {
    sha256sum "$1" | cut -d ' ' -f 1
}

lower() {
    tr A-Z a-z <<< "$1"
}

# the netlist holds exactly the database's cells less fill, taps and decaps
check_netlist() {
    local netlist=$1 expected=$2
    local instances empty
    instances=$(grep -cE '^ [A-Za-z_][A-Za-z0-9_]* +\S+ +\(' "$netlist" || true)
    empty=$(grep -E '^ [A-Za-z_][A-Za-z0-9_]* +\S+ +\(' "$netlist" | grep -cE '^ (FILLER|DECAP|TAPCELL)' || true)
    if [ "$empty" -ne 0 ] || [ "$instances" -ne "$expected" ]; then
        echo "$netlist: $instances cells, $empty of them fill, tap or decap cells, where $expected were kept"
        return 1
    fi
}

# standalone constraints read no other file and count from no pin inside the block
check_standalone() {
    if grep -n -E '^\s*(source|read_sdc|include)\b|-reference_pin' "$1"; then
        echo "$1: reads another file or counts from a pin"
        return 1
    fi
}

# the port slacks of one mode and corner, with the project's constraints and with the standalone ones
compare_constraints() {
    local level=$1 build=$2 corner=$3 project=$4 standalone=$5 prefix=$6
    shift 6
    if [ ! -f "$prefix.project.slacks" ]; then
        session "$prefix.project.log" LEVEL=$level BUILD=$build CORNER=$corner SDC=$project OUT=$prefix.project "$@" \
            $PNR_RUN scripts/port_slacks.tcl
    fi
    session "$prefix.standalone.log" LEVEL=$level BUILD=$build CORNER=$corner SDC=$standalone OUT=$prefix.standalone "$@" \
        $PNR_RUN scripts/port_slacks.tcl
    python3 scripts/compare_port_slacks.py "$prefix.project" "$prefix.standalone" > "$prefix.compare.log"
}

# The ECO's stamp holds the checksum of every input. Its A0 layout and the partitions' B0 views must be the
# handed-off ones, and each script and constraint file is taken in the version that the stamp names.
eco_record() {
    local level=$1 stamp=$2 out=$3
    local hash path handed version commit found
    mkdir -p "$out"
    cp "$stamp" "$out/inputs.sha256"
    : > "$out/versions"
    while read -r hash path; do
        [[ $hash =~ ^[0-9a-f]{64}$ ]] || continue
        case $path in
            build/*/blocks/*.lef)
                handed=$HANDOFF/b0/$(basename "$path" .lef)/$(basename "$path") ;;
            "$B0"/*/final.*)
                version=${path#"$B0"/}
                handed=$HANDOFF/b0/${version%%/*}/${version%%/*}.${path##*.} ;;
            build/*/final.odb | build/*/final.spef)
                version=${path#build/}
                handed=$HANDOFF/a0/${version%%/*}/${version%%/*}.${path##*.} ;;
            build/*)
                handed= ;;
            *)
                found=
                if [ "$(checksum "$path")" = "$hash" ]; then
                    found=working-tree
                else
                    for commit in $(git log --format=%H -- "$path"); do
                        if [ "$(git show "$commit:$path" | sha256sum | cut -d ' ' -f 1)" = "$hash" ]; then
                            found=$commit
                            break
                        fi
                    done
                fi
                [ -n "$found" ] || { echo "$path: no version in the history has the ECO's checksum"; return 1; }
                mkdir -p "$out/$(dirname "$path")"
                if [ "$found" = working-tree ]; then
                    cp "$path" "$out/$path"
                    found=$(git rev-parse HEAD)
                else
                    git show "$found:$path" > "$out/$path"
                fi
                echo "$path $found" >> "$out/versions"
                continue ;;
        esac
        if [ -n "$handed" ] && [ -f "$handed" ] && [ "$(checksum "$handed")" != "$hash" ]; then
            echo "$path: the ECO of $level read another file than ${handed#"$HANDOFF"/}"
            return 1
        fi
    done < "$stamp"
    local environment="LEVEL=$level BUILD=$B0/$level SDC=constraints/${level}_b0.sdc"
    [ "$level" = fernleaf_pol ] && environment="$environment BLOCK_BUILD=$B0 BLOCK_VIEW=final"
    {
        echo "B0 of $level is an ECO on the A0 layout in a0/$level ($level.odb and $level.spef)."
        echo "make b0 runs it from the repository's root as two sessions of the layout tool:"
        echo
        echo "  $environment START=build/$level flow/eco.tcl"
        echo "  $environment flow/final.tcl"
        echo
        echo "The scripts and constraints here are the versions whose checksums the ECO's stamp (inputs.sha256)"
        echo "holds, and versions names the commit of each. The stamp's last line gives the tools' versions."
        echo "The constraints source the sign-off installation's port-budget helper, as the ECO read them."
    } > "$out/README.txt"
}

# the 1.1 GHz grade in its revisions a0, b0, c0, c1 and r2, and the 1.2 GHz grade as 1200
revisions=()
for grade in ${HANDOFF_GRADES:-1100 1200}; do
    case $grade in
        1100) revisions+=(a0 b0 c0 c1 r2) ;;
        1200) revisions+=(1200) ;;
        *) fail "unknown grade $grade" ;;
    esac
done

# HANDOFF_REVISIONS names some of them alone, for a release split by stepping
if [ -n "${HANDOFF_REVISIONS:-}" ]; then
    read -r -a revisions <<< "$HANDOFF_REVISIONS"
fi

# layouts, constraint suffix and partition views of a revision
revision_root() {
    case $1 in
        a0) echo build ;;
        b0) echo "$B0" ;;
        c0 | c1 | r2) echo "build/$1" ;;
        1200) echo build/1200 ;;
    esac
}
revision_suffix() {
    case $1 in
        a0) echo "" ;;
        b0 | c0 | c1 | r2) echo _b0 ;;
        *) echo "_$1" ;;
    esac
}

rm -rf "$HANDOFF" "$work"
mkdir -p "$work"
spef_lines=()

for revision in "${revisions[@]}"; do
    root=$(revision_root $revision)
    suffix=$(revision_suffix $revision)
    blocks=()
    [ $revision = a0 ] || blocks=(BLOCK_BUILD=$root)
    [ $revision = r2 ] && blocks+=(OUTLINE=r2)
    for level in "${levels[@]}"; do
        out=$HANDOFF/$revision/$level
        logs=$work/$revision/$level
        mkdir -p "$out" "$logs"
        echo "$revision $level"

        # layout views
        for view in odb gds def lef; do
            cp "$root/$level/final.$view" "$out/$level.$view"
        done

        # parasitics, one file per corner where the flow extracts each corner apart
        per_corner=1
        for corner in "${corners[@]}"; do
            [ -f "$root/$level/final_$(lower $corner).spef" ] || per_corner=0
        done
        if [ $per_corner = 1 ]; then
            for corner in "${corners[@]}"; do
                cp "$root/$level/final_$(lower $corner).spef" "$out/${level}_$(lower $corner).spef"
            done
            spef_lines+=("$revision/$level has one extraction for each corner.")
        else
            cp "$root/$level/final.spef" "$out/$level.spef"
            spef_lines+=("$revision/$level/$level.spef is the one extraction of the routed layout and serves SS, TT and FF.")
        fi

        # netlist
        session "$logs/netlist.log" DATABASE=$root/$level/final.odb NETLIST=$out/$level.v \
            $PNR_RUN scripts/export_final_netlist.tcl
        kept=$(sed -n 's/^netlist cells \([0-9]*\),.*/\1/p' "$logs/netlist.log")
        check_netlist "$out/$level.v" "$kept" || fail "the netlist of $revision $level"

        # timing views
        for corner in "${corners[@]}"; do
            session "$logs/view_$corner.log" LEVEL=$level BUILD=$root/$level CORNER=$corner SDC=constraints/$level$suffix.sdc \
                "${blocks[@]}" OUT=$out/${level}_$(lower $corner).lib $PNR_RUN scripts/handoff_view.tcl
        done

        # standalone constraints of each mode and corner, held to the project's own at the ports
        for mode in "${modes[@]}"; do
            project=constraints/$level${suffix}_$mode.sdc
            for corner in "${corners[@]}"; do
                name=$level${suffix}_${mode}_$(lower $corner)
                session "$logs/$name.log" LEVEL=$level BUILD=$root/$level CORNER=$corner SDC=$project "${blocks[@]}" \
                    OUT=$out/$name.sdc $PNR_RUN scripts/handoff_constraints.tcl
                sed "s|^|$revision $level $mode |" "$out/$name.sdc.clocks" >> "$work/clocks"
                rm "$out/$name.sdc.clocks"
                check_standalone "$out/$name.sdc" || fail "$out/$name.sdc is not standalone"
                if ! compare_constraints $level $root/$level $corner $project $out/$name.sdc "$logs/$name" "${blocks[@]}"; then
                    cat "$logs/$name.compare.log"
                    fail "$out/$name.sdc does not time the ports as $project does"
                fi
                awk -v run="$revision $level $mode $corner" '/^worst/ { run = run " " $2 " " $7 " " $10 } END { print run }' \
                    "$logs/$name.compare.log" >> "$work/slacks"
            done
        done
    done

    # the top's GDS holds each partition's own layout
    $PYTHON_EXE scripts/check_gds_partitions.py $HANDOFF/$revision/fernleaf_pol/fernleaf_pol.gds \
        $(for part in "${partitions[@]}"; do echo $HANDOFF/$revision/$part/$part.gds; done) > "$work/gds_$revision.log" ||
        { cat "$work/gds_$revision.log"; fail "the GDS of the $revision top"; }

    # B0's ECO, with its inputs
    if [ $revision = b0 ]; then
        for level in "${levels[@]}"; do
            eco_record $level $B0/$level/.eco.sha $HANDOFF/b0/$level/eco || fail "the ECO record of $level"
        done
    fi
done

# each check of the hand-off refuses a faulty input, made from the first revision handed off
faults=$work/faults
mkdir -p "$faults"
first=${revisions[0]}
first_root=$(revision_root $first)
first_suffix=$(revision_suffix $first)
first_name=fp_packer${first_suffix}_func_ss
bad=$faults/$first_name.sdc
awk '!done && /^set_output_delay .* -max / { for (i = 1; i <= NF; i++) if ($i == "-max") { $(i + 1) += 10; break }; done = 1 } 1' \
    $HANDOFF/$first/fp_packer/$first_name.sdc > "$bad"
cmp -s "$bad" $HANDOFF/$first/fp_packer/$first_name.sdc && fail "no output delay was changed in $bad"
cp "$work/$first/fp_packer/$first_name.project.slacks" "$work/$first/fp_packer/$first_name.project.sdc" "$faults/"
if compare_constraints fp_packer $first_root/fp_packer SS constraints/fp_packer${first_suffix}_func.sdc "$bad" "$faults/$first_name"; then
    fail "an output delay 10 ps off passed the comparison"
fi
echo "constraints with one output delay 10 ps off: refused ($(tail -1 "$faults/$first_name.compare.log"))"

sed '1a source constraints/fp_packer.sdc' $HANDOFF/$first/fp_packer/$first_name.sdc > "$faults/fp_packer_sourced.sdc"
if check_standalone "$faults/fp_packer_sourced.sdc" > "$faults/standalone.log"; then
    fail "constraints that source another file passed as standalone"
fi
echo "constraints that source another file: refused"

sed '/^endmodule/i\ FILLER_ASAP7_75t_R FILLER_extra ();' $HANDOFF/$first/fp_packer/fp_packer.v > "$faults/fp_packer.v"
if check_netlist "$faults/fp_packer.v" "$(sed -n 's/^netlist cells \([0-9]*\),.*/\1/p' "$work/$first/fp_packer/netlist.log")"; then
    fail "a netlist with a fill cell passed"
fi
echo "netlist with a fill cell: refused"

$PYTHON_EXE scripts/check_gds_partitions.py --empty fp_packer $HANDOFF/$first/fernleaf_pol/fernleaf_pol.gds "$faults/fernleaf_pol.gds"
if $PYTHON_EXE scripts/check_gds_partitions.py "$faults/fernleaf_pol.gds" $HANDOFF/$first/fp_policer/fp_policer.gds \
        $HANDOFF/$first/fp_packer/fp_packer.gds > "$faults/gds.log"; then
    fail "a top GDS with an empty packer passed"
fi
echo "top GDS with an empty packer: refused"
rm "$faults/fernleaf_pol.gds"

if [[ " ${revisions[*]} " == *" b0 "* ]]; then
    sed '/ build\/fp_packer\/final.odb$/s/^[0-9a-f]\{8\}/00000000/' $B0/fp_packer/.eco.sha > "$faults/eco.sha"
    if eco_record fp_packer "$faults/eco.sha" "$faults/eco" > "$faults/eco.log"; then
        fail "an ECO stamp of another A0 layout passed"
    fi
    echo "ECO stamp of another A0 layout: refused"
fi

# notes
{
    echo "Fernleaf-POL hand-off views"
    echo
    echo "Each revision holds one folder for each level (fp_policer, fp_packer, fernleaf_pol): a0, b0, c0 and c1 of"
    echo "the 1.1 GHz grade, and 1200 for the 1.2 GHz grade. Here: ${revisions[*]}. c0 is b0 with spare cells, and"
    echo "c1 changes the packer in metal alone on c0, whose policers it keeps. r2 is c1's design in the two-row outline:"
    echo "its partitions are c1's, and only its top is new."
    echo
    echo "LEVEL.odb                  routed database"
    echo "LEVEL.gds                  GDS; the top's holds the partitions' layouts"
    echo "LEVEL.def                  DEF"
    echo "LEVEL.lef                  abstract"
    echo "LEVEL.v                    netlist without fill, tap and decap cells"
    echo "LEVEL.spef                 parasitics"
    echo "LEVEL_ss.lib, _tt, _ff     timing views"
    echo "MODE_ss.sdc, _tt, _ff      standalone constraints of the func and shift modes (LEVEL_b0_MODE_... in b0,"
    echo "                           c0, c1 and r2, which keep b0's constraints, and LEVEL_1200_MODE_... in 1200)"
    echo "eco/                       B0 only: the ECO's scripts, constraints and input checksums"
    echo
    echo "Port delays in the constraints count from the edge of each clock at the block's own clock port"
    echo "(clk, pclk), with the clock propagated through the block's tree from that port. Each delay holds the"
    echo "budget outside the block plus the clock's arrival at the register nearest the tree's mean, early"
    echo "for output max and input min, late for input max and output min. Output delays also hold the clock"
    echo "reconvergence credit that the timer gives the port's worst path against that register."
    echo "The arrivals (ps) are:"
    echo
    printf '%-9s%-14s%-7s%-7s%-7s%-11s%-11s%s\n' revision level mode clock corner mean early late
    sort -k1,1 -k2,2 -k3,3 -k4,4 "$work/clocks" | while read -r revision level mode clock corner mean early late; do
        printf '%-9s%-14s%-7s%-7s%-7s%-11s%-11s%s\n' $revision $level $mode $clock $corner $mean $early $late
    done
    echo
    echo "Worst slack (ps) at the ports with the project's constraints and with the standalone ones:"
    echo
    printf '%-9s%-14s%-7s%-7s%-19s%s\n' revision level mode corner setup hold
    while read -r revision level mode corner _ project_setup standalone_setup _ project_hold standalone_hold; do
        printf '%-9s%-14s%-7s%-7s%-19s%s\n' $revision $level $mode $corner "$project_setup $standalone_setup" \
            "$project_hold $standalone_hold"
    done < "$work/slacks"
    echo
    printf '%s\n' "${spef_lines[@]}"
    echo
    echo "manifest.sha256 gives the checksum, size in bytes and name of every other file."
} > $HANDOFF/README.txt

(
    cd $HANDOFF
    find . -type f ! -name manifest.sha256 | sed 's|^\./||' | sort | while read -r file; do
        printf '%s  %s  %s\n' "$(checksum "$file")" "$(stat -c %s "$file")" "$file"
    done > manifest.sha256
)
echo "$(wc -l < $HANDOFF/manifest.sha256) files in $HANDOFF/manifest.sha256"
