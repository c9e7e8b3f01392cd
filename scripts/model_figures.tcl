# Port timing figures

# Print setup, hold and clock-to-out of every port in ps, as a chip sees them at the port: an input's data delay from
# the port less the capture clock's delay from its port, plus the check's margin, and an output's latest arrival after
# the launching clock's edge at its port. The same procedure times the routed design and the Liberty model, so both
# sides are measured alike. Set the ports' drivers and loads before the parasitics are read.
proc print_port_figures {clock_ports {skip {}}} {
  foreach clock $clock_ports {
    puts "PERIOD $clock [get_property [get_clocks $clock] period]"
    sta::with_output_to_variable net_report [list report_net -digits 4 $clock]
    # Take the larger of a range, as the model does
    if {[regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?} $net_report -> lowest highest]} {
      puts "CAPACITANCE $clock [expr {$highest eq "" ? $lowest : $highest}]"
    }
  }

  # Ports
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skip} {
      continue
    }
    set direction [get_property $port direction]
    puts "PORT $name $direction"
    if {$name in $clock_ports} {
      continue
    }
    if {$direction eq "input"} {
      lappend inputs $port
    } elseif {$direction eq "output"} {
      lappend outputs $port
    }
  }
  set started [clock seconds]

  # Inputs: setup and hold against each capture clock, the worst over the endpoints
  # One search from every input finds each port's paths to each endpoint, which is far faster than a search from
  # each port. An endpoint with as many paths as the search keeps may hide some, so it stops the check.
  # -unique_paths_to_endpoint is not used, because it drops the paths of some inputs that share an endpoint.
  set path_limit 1000
  foreach edge {rise fall} {
    set path_ends [find_timing_paths -${edge}_from $inputs -path_delay min_max -group_path_count 100000000 \
      -endpoint_path_count $path_limit]
    array unset per_endpoint
    foreach path_end $path_ends {
      if {[$path_end is_output_delay] || [$path_end is_unconstrained]} {
        continue
      }
      set endpoint "[get_full_name [$path_end pin]] [$path_end min_max]"
      if {[incr per_endpoint($endpoint)] >= $path_limit} {
        error "model_figures: $path_limit paths from the inputs end at $endpoint, so some may be left out"
      }
      set path [$path_end path]
      set name [get_full_name [[$path start_path] pin]]
      set data [expr {[$path arrival] - [[$path start_path] arrival]}]
      set clock [get_name [$path_end target_clk]]
      set latency [$path_end target_clk_delay]
      set margin [$path_end margin]
      if {[$path_end min_max] eq "max"} {
        set key "$name setup $clock $edge"
        set value [expr {$data - $latency + $margin}]
      } else {
        set key "$name hold $clock $edge"
        set value [expr {$latency + $margin - $data}]
      }
      if {![info exists figures($key)] || $value > $figures($key)} {
        set figures($key) $value
      }
    }
    puts "progress: [llength $path_ends] paths from the inputs' ${edge}s, [expr {[clock seconds] - $started}] s"
  }

  # Outputs: the latest arrival from each launching clock
  # The path's own arrival counts from the launching edge, where the path end's would add the cycles between a
  # launch and a capture on different clocks.
  foreach port $outputs {
    set name [get_full_name $port]
    foreach clock $clock_ports {
      foreach edge {rise fall} {
        foreach path_end [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay max] {
          set key "$name clock_to_out $clock $edge"
          set value [[$path_end path] arrival]
          if {![info exists figures($key)] || $value > $figures($key)} {
            set figures($key) $value
          }
        }
      }
    }
  }
  puts "progress: [llength $outputs] outputs, [expr {[clock seconds] - $started}] s"

  foreach key [lsort [array names figures]] {
    puts [format "FIGURE %s %.3f" $key [expr {$figures($key) * 1e12}]]
  }
  puts "FIGURES DONE"
}
