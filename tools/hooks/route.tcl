# Detailed route, tool step

# Mend the markers that the router left
set left [finish_route]
puts "Route: finish_route left $left markers"
