#!/bin/bash
# Memory use every 15 s while a make signoff runs: the machine's total in use (free, MiB) and the
# resident memory (MiB) of the processes of each sign-off configuration, told by their command lines
out=$1
while true; do
  ps -eo rss=,args= | awk -v t="$(date +%H:%M:%S)" -v used="$(free -m | awk '/Mem:/{print $3}')" '
    { rss=$1; $1=""; a=$0;
      k="other";
      if (a ~ /giglio_llc_1ghz_eco4|build\/1ghz_eco4\//) k="1ghz_eco4";
      else if (a ~ /giglio_llc_2m_eco3|build\/2m_eco3\//) k="2m_eco3";
      else if (a ~ /giglio_llc_1ghz_eco3|build\/1ghz_eco3\//) k="1ghz_eco3";
      else if (a ~ /giglio_llc_eco3|build\/eco3\//) k="eco3";
      else if (a ~ /giglio_llc_2m/) k="2m";
      else if (a ~ /giglio_llc_eco1/) k="eco1";
      else if (a ~ /giglio_llc_eco2/) k="eco2";
      else if (a ~ /giglio_llc_1ghz/) k="1ghz";
      else if (a ~ /signoff\/giglio_llc\//) k="rel";
      else if (a ~ /signoff\/giglio_llc\.toml/) k="rel";
      s[k]+=rss }
    END { printf "%s used %d rel %d eco1 %d eco2 %d 1ghz %d 2m %d eco3 %d 1ghz_eco3 %d 2m_eco3 %d 1ghz_eco4 %d other %d\n", t, used, s["rel"]/1024, s["eco1"]/1024, s["eco2"]/1024, s["1ghz"]/1024, s["2m"]/1024, s["eco3"]/1024, s["1ghz_eco3"]/1024, s["2m_eco3"]/1024, s["1ghz_eco4"]/1024, s["other"]/1024 }' >> $out
  sleep 15
done
