# One activity line loses its closing brace
200000s/}$//
