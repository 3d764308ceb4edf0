# Sourced by scripts/ci_test.sh and scripts/release.sh: runs one named step
# with its output in $log/NAME.log, prints PASS or FAIL with its time, and
# writes $log/NAME.status. The caller sets log and begin (=$SECONDS).

step() {
  local name=$1
  shift
  local start=$SECONDS
  local at
  if "$@" > "$log/$name.log" 2>&1; then
    at=$(( SECONDS - begin ))
    echo "PASS $name ($(( SECONDS - start )) s, done at $(( at / 60 )):$(printf %02d $(( at % 60 ))))"
    echo pass > "$log/$name.status"
  else
    at=$(( SECONDS - begin ))
    echo "FAIL $name ($(( SECONDS - start )) s, done at $(( at / 60 )):$(printf %02d $(( at % 60 )))); last lines of $log/$name.log:"
    tail -n 25 "$log/$name.log"
    echo fail > "$log/$name.status"
  fi
}
