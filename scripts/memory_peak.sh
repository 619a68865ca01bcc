#!/bin/bash
# Memory peak of a command
set -uo pipefail

usage="usage: memory_peak.sh [--label NAME] [--log FILE] [--interval SECONDS] [--] COMMAND [ARGUMENT...]"
proc=${MEMORY_PROC:-/proc}
interval=10
label=
log=

fail() {
    echo "memory_peak: $*" >&2
    exit 2
}

# Read the options, then the command
while (($#)); do
    case $1 in
        --label|--log|--interval)
            (($# >= 2)) || fail "$1 needs a value; $usage"
            case $1 in
                --label) label=$2 ;;
                --log) log=$2 ;;
                --interval) interval=$2 ;;
            esac
            shift 2
            ;;
        --) shift; break ;;
        -*) fail "unknown option $1; $usage" ;;
        *) break ;;
    esac
done
(($#)) || fail "no command given; $usage"
[[ $interval =~ ^[1-9][0-9]*$ ]] || fail "interval '$interval' is not a whole number of seconds"
label=${label:-${1##*/}}

# Print the machine's used memory in kB, MemTotal less MemAvailable
machine_used() {
    local key value unit total= available=
    while read -r key value unit; do
        case $key in
            MemTotal:) total=$value ;;
            MemAvailable:) available=$value ;;
        esac
    done 2>/dev/null < "$proc/meminfo" || return 1
    [[ $total =~ ^[0-9]+$ && $available =~ ^[0-9]+$ ]] || return 1
    echo $((total - available))
}

# Check that the figures can be read before anything runs
machine_used > /dev/null || fail "cannot read MemTotal and MemAvailable from $proc/meminfo"
[[ -r $proc/$$/stat ]] || fail "cannot read the process table in $proc"
page_kb=$(($(getconf PAGESIZE) / 1024))
if [[ -n $log ]]; then
    mkdir -p "$(dirname "$log")" && : >> "$log" || fail "cannot append to $log"
fi

# Processes of the tree, by id, with their start time so that a reused id is not taken for a member.
# A member stays counted after its parent ends and it is handed to init.
declare -A members=()

# Add up in tree_kb the RSS of the command and every process below it
tree_rss() {
    local -A start_of=() rss_of=() children=() seen=()
    local -a fields queue
    local path line id rest index
    for path in "$proc"/[0-9]*/stat; do
        read -r line 2>/dev/null < "$path" || continue
        id=${path%/stat}
        id=${id##*/}
        rest=${line##*) }
        read -ra fields <<< "$rest"
        start_of[$id]=${fields[19]}
        rss_of[$id]=${fields[21]}
        children[${fields[1]}]+=" $id"
    done

    # Treat a table without this script in it as unreadable; a missing command has ended
    [[ -n ${start_of[$$]:-} ]] || return 1

    queue=("$command_id")
    for id in "${!members[@]}"; do
        [[ ${start_of[$id]:-} == "${members[$id]}" ]] && queue+=("$id")
    done
    tree_kb=0
    for ((index = 0; index < ${#queue[@]}; index++)); do
        id=${queue[index]}
        [[ -n ${seen[$id]:-} || -z ${start_of[$id]:-} ]] && continue
        seen[$id]=1
        members[$id]=${start_of[$id]}
        tree_kb=$((tree_kb + rss_of[$id] * page_kb))
        queue+=(${children[$id]:-})
    done
}

# Start the command with its own input and SIGINT at its default, which a background job would lose
start=$SECONDS
( trap - INT QUIT; exec "$@" ) <&0 &
command_id=$!
trap 'kill -TERM "$command_id" 2>/dev/null' TERM HUP
trap ':' INT

# Sample until the command ends, looking for its end every second
peak_tree=0
peak_machine=0
fault=
next_sample=$SECONDS
while kill -0 "$command_id" 2>/dev/null; do
    if ((SECONDS >= next_sample)); then
        if tree_rss && machine=$(machine_used); then
            ((tree_kb > peak_tree)) && peak_tree=$tree_kb
            ((machine > peak_machine)) && peak_machine=$machine
        else
            fault="cannot read the process table or $proc/meminfo while the command ran"
        fi
        next_sample=$((SECONDS + interval))
    fi
    sleep 1
done
wait "$command_id"
status=$?

# Report the peaks
wall=$((SECONDS - start))
printf -v wall_text '%d:%02d:%02d' $((wall / 3600)) $((wall % 3600 / 60)) $((wall % 60))
gigabytes() {
    local tenths=$(((($1 * 10) + 524288) / 1048576))
    echo "$((tenths / 10)).$((tenths % 10))"
}
if [[ -n $fault ]]; then
    line="memory: $label no figures, $fault, wall $wall_text, status $status"
else
    line="memory: $label peak $(gigabytes "$peak_tree") GB of its processes, $(gigabytes "$peak_machine") GB in use on the machine, wall $wall_text, status $status"
fi
echo "$line"
if [[ -n $log ]]; then
    echo "$(date -u +%Y-%m-%dT%H:%M:%SZ) $line" >> "$log" || fault="cannot append to $log"
fi

# Keep the command's status, but never let a sampling fault pass as success
if [[ -n $fault ]]; then
    echo "memory_peak: $fault" >&2
    ((status == 0)) && exit 2
fi
exit "$status"
