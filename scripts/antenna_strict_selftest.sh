#!/bin/bash
# The report reader of the stricter antenna check must fail a gate over 220, an item without its ratio and a
# report that cannot be read, and pass gates up to 220. The reports are written here, in the form of the
# kit's deck's report database.
set -euo pipefail
dir=${1:-build/antenna_strict_selftest}
mkdir -p "$dir"
report() {
  local file=$1 category=$2 values=$3
  cat > "$file" <<XML
<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <top-cell>vlsu_top</top-cell>
 <items>
  <item>
   <category>'$category'</category>
   <cell>vlsu_top</cell>
   <values>
    <value>polygon: (10.0,20.0;10.0,21.0;10.13,21.0;10.13,20.0)</value>
    $values
   </values>
  </item>
 </items>
</report-database>
XML
}
report "$dir/stands.lyrdb" Ant.b_Metal4 '<value>[#sum_m1_m4] float: 219.9</value>'
report "$dir/over.lyrdb" Ant.b_Metal4 '<value>[#sum_m1_m4] float: 220.1</value>'
report "$dir/no_ratio.lyrdb" Ant.b_Metal3 '<value>[#sum_m1_m4] float: 150</value>'
printf '<report-database>\n <items>\n' > "$dir/cut.lyrdb"
python3 scripts/antenna_strict_report.py "$dir/stands.lyrdb" > "$dir/stands.txt" \
  || { cat "$dir/stands.txt"; echo "antenna_strict_report failed a gate at 219.9"; exit 1; }
for bad in over no_ratio cut; do
  if python3 scripts/antenna_strict_report.py "$dir/$bad.lyrdb" > "$dir/$bad.txt" 2>&1; then
    cat "$dir/$bad.txt"; echo "antenna_strict_report passed the bad report $bad"; exit 1
  fi
  grep -q "antenna_strict: FAIL" "$dir/$bad.txt" || { cat "$dir/$bad.txt"; echo "no FAIL line for $bad"; exit 1; }
done
echo "antenna_strict_report: passed 219.9, failed 220.1, an item without its ratio and a cut report"
