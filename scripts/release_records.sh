#!/bin/bash
set -u
script=$(realpath "$0")
helper=$(dirname "$script")/release_inputs.py

usage() {
    echo "usage: $0 check NAME COMMIT SOURCE_GOAL BUILD_GOAL..." >&2
    echo "       $0 self-test FOLDER 'NAME COMMIT SOURCE_GOAL BUILD_GOAL...'..." >&2
    exit 2
}

# A make run from a make inherits its flags and the variables that the Makefile exports, which
# would override those of the checked-out tree, so both are taken out of the environment.
clean_make() {
    local exported
    exported=$(sed -n -E 's/^export +([A-Za-z_][A-Za-z0-9_ ]*)([:?+]?=.*)?$/\1/p' Makefile tools/*.mk flow/*.mk 2>/dev/null)
    make_command=(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u GNUMAKEFLAGS)
    for variable in $exported; do
        make_command+=(-u "$variable")
    done
    make_command+=(make --no-print-directory)
}

# words of two expansions that only one of them has
word_changes() {
    diff <(tr ' \t' '\n\n' < "$1" | grep -v '^$') <(tr ' \t' '\n\n' < "$2" | grep -v '^$') \
        | sed -n -e "s/^< /$3 word at the release only: /p" -e "s/^> /$3 word at HEAD only: /p" | sort -u | head -n 20
}

trees=()

remove_trees() {
    for tree in "${trees[@]}"; do
        git worktree remove --force "$tree" 2>/dev/null || rm -rf "$tree"
    done
    git worktree prune
}

check() {
    [ $# -ge 4 ] || usage
    local name=$1 commit=$2 source=$3
    shift 3
    local goals=("$@")
    local top
    top=$(git rev-parse --show-toplevel) || { echo "FAIL release $name: not in a git repository"; return 1; }
    cd "$top" || return 1
    clean_make
    local release head
    release=$(git rev-parse --short "$commit^{commit}" 2>/dev/null) || { echo "FAIL release $name: no commit $commit"; return 1; }
    head=$(git rev-parse --short HEAD)
    local work=build/release_records/$name
    echo "release $name: $release against HEAD $head as committed, in worktrees under $work"
    if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
        echo "release $name: the working tree has uncommitted changes, which this check does not read"
    fi

    # worktrees of the release and of HEAD
    trap remove_trees EXIT
    trap 'exit 130' INT TERM
    rm -rf "$work"
    git worktree prune
    mkdir -p "$work"
    local failures=()
    local tree
    for tree in release current; do
        local revision=$release
        if [ $tree = current ]; then revision=$head; fi
        git worktree add -q --detach "$work/$tree" "$revision" || { echo "FAIL release $name: no worktree of $revision"; return 1; }
        trees+=("$work/$tree")
    done

    # The source copy is made in each worktree, since the synthesis and bench rules list its files
    # when they run. Each rule is then expanded by make -n -B.
    for tree in release current; do
        (cd "$work/$tree" && "${make_command[@]}" "$source") > "$work/$tree.source.log" 2>&1 \
            || failures+=("$source fails in the $tree tree, see $work/$tree.source.log")
        (cd "$work/$tree" && "${make_command[@]}" -n -B "$source") 2> "$work/$tree.copy.err" \
            | sed -e ':a' -e '/\\$/N; s/\\\n//; ta' > "$work/$tree.copy"
        [ "${PIPESTATUS[0]}" -eq 0 ] || failures+=("make -n -B $source fails in the $tree tree, see $work/$tree.copy.err")
        (cd "$work/$tree" && "${make_command[@]}" -n -B "${goals[@]}") 2> "$work/$tree.build.err" \
            | sed -e ':a' -e '/\\$/N; s/\\\n//; ta' > "$work/$tree.build"
        [ "${PIPESTATUS[0]}" -eq 0 ] || failures+=("make -n -B ${goals[*]} fails in the $tree tree, see $work/$tree.build.err")
        grep 'stage_inputs\.sh' "$work/$tree.build" | sort -u > "$work/$tree.records"

        # make's notes on the recipes that the ECO's rules replace are known, any other line fails
        if grep -h -v -E "^[^ ]+:[0-9]+: warning: (overriding|ignoring old) recipe for target '[^']+'\$" \
            "$work/$tree.copy.err" "$work/$tree.build.err" | head -n 5 | grep .; then
            failures+=("make -n -B wrote errors in the $tree tree, see $work/$tree.build.err")
        fi
    done

    # record rules and the copy rule, line by line
    local count
    count=$(wc -l < "$work/current.records")
    if [ "$count" -eq 0 ]; then
        failures+=("no record rule in the expansion of ${goals[*]}")
    elif ! cmp -s "$work/release.records" "$work/current.records"; then
        word_changes "$work/release.records" "$work/current.records" "record rule"
        failures+=("the record rules expand differently")
    fi
    if [ ! -s "$work/current.copy" ]; then
        failures+=("no copy rule in the expansion of $source")
    elif ! cmp -s "$work/release.copy" "$work/current.copy"; then
        word_changes "$work/release.copy" "$work/current.copy" "copy rule"
        failures+=("the copy rule expands differently")
    fi

    # committed files that the build reads, at the release and at HEAD
    local list=$work/files.txt
    python3 "$helper" --commit "$release" --commit "$head" \
        --copy-rule "$work/release.copy" --copy-rule "$work/current.copy" \
        --rules "$work/release.build" --rules "$work/current.build" > "$list" 2> "$work/files.err"
    if [ $? -ne 0 ]; then
        cat "$work/files.err"
        failures+=("the files read by the build are not known, see $work/files.err")
    fi
    local files
    files=$(wc -l < "$list")
    echo "release $name: $files committed files read by its build, listed in $list"

    # an empty list would make git diff compare the whole tree
    local changed=
    if [ "$files" -eq 0 ]; then
        failures+=("no file to compare")
    elif ! changed=$(git --literal-pathspecs diff --no-renames --name-status "$release" "$head" -- $(cat "$list")); then
        failures+=("git diff of the listed files fails")
    fi
    if [ -n "$changed" ]; then
        echo "$changed" | sed 's/^/changed: /'
        failures+=("files read by the build that changed: $(echo "$changed" | wc -l)")
    fi

    if [ ${#failures[@]} -eq 0 ]; then
        echo "PASS release $name ($release): $count record rules and the copy rule expand as at the release, and none of the $files files its build reads changed up to HEAD $head"
        return 0
    fi
    local failure
    for failure in "${failures[@]}"; do
        echo "failed: $failure"
    done
    echo "FAIL release $name ($release) at HEAD $head: ${#failures[@]} of its checks failed"
    return 1
}

# one release's verdict on the clone's HEAD, and the changed file it must name
expect() {
    local wanted=$1 name=$2 step=$3 file=${4:-}
    local spec
    for spec in "${specs[@]}"; do
        if [ "${spec%% *}" = "$name" ]; then break; fi
        spec=
    done
    if [ -z "$spec" ]; then
        echo "FAIL expectation $wanted of release $name after $step: the release is not given"
        result=1
        return
    fi
    local log=$folder/$step.$name.log
    (cd "$clone" && "$script" check $spec) > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E "^(PASS|FAIL) release $name " "$log" | tail -n 1)
    local met=0
    if [ "$wanted" = PASS ] && [ $status -eq 0 ] && [ "${verdict%% *}" = PASS ]; then
        met=1
    elif [ "$wanted" = FAIL ] && [ $status -ne 0 ] && [ "${verdict%% *}" = FAIL ] \
        && grep -qE "^changed: [A-Z]+[[:space:]]+$file\$" "$log"; then
        met=1
    fi
    if [ $met -eq 1 ]; then
        echo "PASS release $name gives $wanted after $step${file:+ and names $file}"
    else
        grep -e '^changed:' -e '^failed:' "$log"
        echo "FAIL release $name should give $wanted after $step${file:+ and name $file}, got: ${verdict:-no verdict, exit $status}, see $log"
        result=1
    fi
}

commit_change() {
    git -C "$clone" add -A
    git -C "$clone" -c user.name=release-records -c user.email=release-records@localhost commit -q -m "$1"
}

# each change edits the first line of a file, which must then differ
edit_first_line() {
    local file=$1 text=$2
    sed -i "1s|\$|$text|" "$clone/$file"
    if git -C "$clone" diff --quiet -- "$file"; then
        echo "FAIL the self-test could not change $file"
        exit 1
    fi
}

self_test() {
    [ $# -ge 2 ] || usage
    folder=$1
    shift
    specs=("$@")
    local top
    top=$(git rev-parse --show-toplevel) || exit 1
    cd "$top" || exit 1
    rm -rf "$folder"
    mkdir -p "$folder"
    clone=$folder/repo
    git clone -q "$top" "$clone" || { echo "FAIL no clone of $top"; exit 1; }
    echo "self-test in a clone of HEAD $(git -C "$clone" rev-parse --short HEAD), logs in $folder"
    result=0

    # an added unit bench
    mkdir -p "$clone/tests/new_unit_bench"
    printf 'module new_unit_bench;\nendmodule\n' > "$clone/tests/new_unit_bench/bench.sv"
    commit_change "Unit bench added"
    local base
    base=$(git -C "$clone" rev-parse HEAD)
    expect PASS 1.2 unit_bench
    expect PASS 1.3 unit_bench

    # a line of the RTL that both copies take
    edit_first_line rtl/finger.v " // changed"
    commit_change "RTL line changed"
    expect FAIL 1.2 rtl_line rtl/finger.v
    expect FAIL 1.3 rtl_line rtl/finger.v
    git -C "$clone" reset -q --hard "$base"

    # a line of the flow settings that every stage record names
    edit_first_line flow/settings.tcl " ;# changed"
    commit_change "Flow settings line changed"
    expect FAIL 1.2 settings_line flow/settings.tcl
    git -C "$clone" reset -q --hard "$base"

    # the derivative's RTL patch, which release 1.2 does not read
    sed -i 's/^+    parameter NUM_FINGERS = 4$/+    parameter NUM_FINGERS = 5/' "$clone/f4/rtl.patch"
    if git -C "$clone" diff --quiet -- f4/rtl.patch; then
        echo "FAIL the self-test could not change f4/rtl.patch"
        exit 1
    fi
    commit_change "Derivative RTL patch changed"
    expect FAIL 1.3 f4_patch f4/rtl.patch
    expect PASS 1.2 f4_patch

    if [ $result -eq 0 ]; then
        echo "PASS release records self-test: every expectation met"
    else
        echo "FAIL release records self-test"
    fi
    exit $result
}

case ${1:-} in
    check)
        shift
        check "$@"
        exit $?
        ;;
    self-test)
        shift
        self_test "$@"
        ;;
    *)
        usage
        ;;
esac
