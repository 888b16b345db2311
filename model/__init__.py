"""Reference model of Kalyke-IFS."""
