#!/usr/bin/env bash
# =============================================================================
# background.sh
# Start a build step in the background and wait for it
# =============================================================================
# Usage: background.sh start DIR COMMAND...
#        background.sh wait DIR...
# start runs COMMAND with its output in DIR/log and its exit status in
# DIR/status. wait blocks until every DIR has a status, shows the end of
# each failed step's log, and fails when any step failed or ended without
# a status.

set -u

fail() {
    echo "background: $*" >&2
    exit 1
}

[ $# -ge 2 ] || fail "usage: background.sh start DIR COMMAND... | wait DIR..."
action=$1
shift

case $action in
    start)
        dir=$1
        shift
        [ $# -ge 1 ] || fail "start $dir: no command"
        rm -rf "$dir"
        mkdir -p "$dir"
        setsid bash -c '"$@" > "$0/log" 2>&1; echo $? > "$0/status"' "$dir" "$@" < /dev/null &
        echo $! > "$dir/pid"
        echo "background: started $dir (pid $(cat "$dir/pid")): $*"
        ;;
    wait)
        failed=0
        for dir in "$@"; do
            [ -f "$dir/pid" ] || fail "$dir was never started"
            pid=$(cat "$dir/pid")
            while [ ! -f "$dir/status" ] && kill -0 "$pid" 2> /dev/null; do
                sleep 10
            done
            # The status file is written just before the job ends
            sleep 1
            if [ ! -f "$dir/status" ]; then
                echo "background: $dir ended without a status" >&2
                failed=1
                continue
            fi
            status=$(cat "$dir/status")
            if [ "$status" != 0 ]; then
                echo "background: $dir failed with status $status, end of its log:" >&2
                tail -20 "$dir/log" >&2
                failed=1
            else
                echo "background: $dir passed"
            fi
        done
        exit $failed
        ;;
    *)
        fail "unknown action $action"
        ;;
esac
